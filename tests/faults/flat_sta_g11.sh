#!/usr/bin/env bash
# ============================================================================
# flat_sta_g11.sh
# Flat timing margin into the banks and freeze slack kept
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

top=${TOP_NETLIST:-build/signoff/nxu_top_g11/layout/final.v}
bank=${BANK_NETLIST:-build/signoff/nxu_bank_g11/layout/final.v}
top_spef=${TOP_SPEF:-build/signoff/nxu_top_g11/parasitics/SS.spef}
bank_spef=${BANK_SPEF:-build/signoff/nxu_bank_g11/parasitics/SS.spef}
sdc=${SDC:-constraints/nxu_top_g11.func.sdc}
work=build/checks/faults/flat_sta_g11
sta=${STA:-sta}
rm -rf "$work"
mkdir -p "$work"

for file in "$top" "$bank" "$top_spef" "$bank_spef" "$sdc"; do
  if [[ ! -r $file ]]; then
    echo "fault flat_sta_g11: FAIL, cannot read $file"
    exit 1
  fi
done
make -s build/checks/liberty/.mended || { echo "fault flat_sta_g11: FAIL, no sequential cell copies"; exit 1; }

run() {
  env CORNER=ss MODE=func SEQ_LIB_DIR=build/checks/liberty TOP_NETLIST="$top" BANK_NETLIST="$bank" \
    TOP_SPEF="$top_spef" BANK_SPEF="$bank_spef" SDC="$sdc" WORK_DIR="$work" "$@" \
    "$sta" -no_init -exit scripts/flat_sta.tcl
}

# ============================================================================
# Figures with no margin and no freeze slack kept
# ============================================================================

# Whatever else fails on these inputs, neither new term may fail here
run BANK_MARGIN=-1000 FREEZE_KEPT=0 > "$work/figures.log" 2>&1 || true
grep -e "^worst" -e "^flat_sta ss" "$work/figures.log" | cut -c1-200
setup=$(sed -n 's/^worst setup slack into the banks *\([-0-9.]*\) ps.*/\1/p' "$work/figures.log")
hold=$(sed -n 's/^worst hold  slack into the banks *\([-0-9.]*\) ps.*/\1/p' "$work/figures.log")
if [[ -z $setup || -z $hold ]]; then
  echo "fault flat_sta_g11: FAIL, the run gave no slack into the banks; see $work/figures.log"
  exit 1
fi
if grep -q -e "slack into the banks .*, under" -e "kept for the ECO" "$work/figures.log"; then
  echo "fault flat_sta_g11: FAIL, a margin of -1000 ps or no freeze slack kept failed the run"
  exit 1
fi

# ============================================================================
# Margin 1 ps over the worst path into the banks, and 1000 ps kept
# ============================================================================

echo
margin=$(awk -v setup="$setup" -v hold="$hold" 'BEGIN { worst = setup < hold ? setup : hold; print worst + 1 }')
run BANK_MARGIN="$margin" FREEZE_KEPT=1000 > "$work/damaged.log" 2>&1 && status=0 || status=$?

shown=0
missed=0
for pattern in "slack into the banks [-0-9.]* ps, under $margin ps" "freeze path slack [-0-9.]* ps, under the 1000 ps kept"; do
  if [[ $status -ne 0 ]] && grep -q -e "$pattern" "$work/damaged.log"; then
    echo "shown: $(grep -o -e "[a-z_0-9 ]*$pattern" "$work/damaged.log" | head -1)"
    shown=$((shown + 1))
  else
    echo "missed: no '$pattern' in a failed run; see $work/damaged.log"
    missed=$((missed + 1))
  fi
done

echo
if [[ $missed -gt 0 ]]; then
  echo "fault flat_sta_g11: FAIL, $shown damages shown, $missed not"
  exit 1
fi
echo "fault flat_sta_g11: PASS, a margin of $margin ps and 1000 ps kept each failed the check"
