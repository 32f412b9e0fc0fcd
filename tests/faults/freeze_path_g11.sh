#!/usr/bin/env bash
# ============================================================================
# freeze_path_g11.sh
# Freeze path verdict and budget table against bad settings
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

top=${TOP_NETLIST:-build/signoff/nxu_top_g11/layout/final.v}
bank=${BANK_NETLIST:-build/signoff/nxu_bank_g11/layout/final.v}
top_spef=${TOP_SPEF:-build/signoff/nxu_top_g11/parasitics/SS.spef}
bank_spef=${BANK_SPEF:-build/signoff/nxu_bank_g11/parasitics/SS.spef}
sdc=${SDC:-constraints/nxu_top_g11.func.sdc}
budget="flag 100 top 110 inside 200 setup 110 clock 110 slack 249"
work=build/checks/faults/freeze_path_g11
sta=${STA:-sta}
rm -rf "$work"
mkdir -p "$work"

run() {
  env BUILD=build TOP_NETLIST="$top" BANK_NETLIST="$bank" TOP_SPEF="$top_spef" BANK_SPEF="$bank_spef" SDC="$sdc" \
    WORK_DIR="$work" EXCERPT="$work/segments.txt" "$@" "$sta" -no_init -exit scripts/freeze_path.tcl
}

shown=0
missed=0
expect() {
  local name=$1 pattern=$2
  shift 2
  if run "$@" > "$work/$name.log" 2>&1; then
    echo "$name: MISSED, the check passed"
    missed=$((missed + 1))
  elif grep -q -e "$pattern" "$work/$name.log"; then
    echo "$name: $(grep -e "$pattern" "$work/$name.log" | head -1 | cut -c1-200)"
    shown=$((shown + 1))
  else
    echo "$name: MISSED, the check failed for another reason; see $work/$name.log"
    missed=$((missed + 1))
  fi
}

# ============================================================================
# Settings that fail before timing
# ============================================================================

expect short_budget "FREEZE_BUDGET must give" FREEZE_BUDGET="flag 100 top 110" MIN_SLACK=0
expect bad_figure   "FREEZE_BUDGET must give" FREEZE_BUDGET="${budget/249/x}" MIN_SLACK=0
expect no_netlist   "cannot read"             FREEZE_BUDGET="$budget" MIN_SLACK=0 TOP_NETLIST="$work/absent.v"

# ============================================================================
# Timed run against a bar over any slack
# ============================================================================

# The budget row must be the grade's, and the verdict must fail at a bar of
# 1000 ps, which is over the period
expect high_bar "^freeze_path: FAIL, slack [-0-9.]* ps, under 1000 ps" FREEZE_BUDGET="$budget" MIN_SLACK=1000
if grep -q "^  Budget  *100  *110  *200  *110  *110  *249$" "$work/segments.txt" 2> /dev/null; then
  echo "budget: $(grep "^  Budget" "$work/segments.txt" | tr -s ' ')"
else
  echo "budget: MISSED, the excerpt has no budget row of the grade; see $work/segments.txt"
  missed=$((missed + 1))
fi

echo
if [[ $missed -gt 0 ]]; then
  echo "fault freeze_path_g11: FAIL, $shown damages shown, $missed not"
  exit 1
fi
echo "fault freeze_path_g11: PASS, each of $shown damages failed the check, and the budget row is the grade's"
