#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation through every chain of a netlist
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
netlist=${2:-}
bank_netlist=${3:-}
work=${SCAN_SHIFT_DIR:-build/checks/scan_shift/$level}

fail() {
  echo "scan_shift $level: FAIL, $*" >&2
  exit 1
}

case $level in
  nxu_bank) defines=() ;;
  nxu_top)  defines=(-DSCAN_TOP) ;;
  *)        fail "usage: scan_shift.sh nxu_bank NETLIST, or nxu_top NETLIST BANK_NETLIST" ;;
esac
[[ -r $netlist ]] || fail "cannot read the netlist '$netlist'"
if [[ $level == nxu_top ]]; then
  [[ -r $bank_netlist ]] || fail "cannot read the bank netlist '$bank_netlist'"
fi
mkdir -p "$work"

# ============================================================================
# Chains and sources
# ============================================================================

echo "scan_shift $level: $netlist ${bank_netlist:+with $bank_netlist}"
trace=(scripts/netlist.py chains "$netlist" "$level" --json "$work/scan_chains.json" --include "$work/scan_chains.svh")
if [[ $level == nxu_top ]]; then
  trace+=(--bank "$bank_netlist")
fi
python3 "${trace[@]}" || fail "the chains could not be traced"

python3 scripts/netlist.py wrap "$netlist" "$level" "$work/dut.v" || fail "the netlist could not be wrapped"
scripts/cell_models.sh "$work/asap7_cells.v" || fail "no cell models"

sources=("$work/dut.v")
if [[ $level == nxu_top ]]; then
  sources+=("$bank_netlist")
fi

# ============================================================================
# Compile and run
# ============================================================================

log=$work/scan_shift.log

# Icarus warns on every timing check of the kit models, which it ignores
if ! iverilog -g2012 "${defines[@]}" -I "$work" -s scan_shift_tb -o "$work/scan_shift.vvp" \
    tests/scan_shift_tb.sv "${sources[@]}" rtl/models/*.sv "$work/asap7_cells.v" > "$log" 2>&1; then
  grep -v -e "Timing checks are not supported" -e "ifnone with an edge-sensitive path" "$log" | head -20 >&2
  fail "Icarus could not compile the netlist; see $log"
fi

vvp -n "$work/scan_shift.vvp" >> "$log" 2>&1 || true
grep -E "^chain " "$log" | head -60 || true
verdict=$(grep -E "^scan_shift: (PASS|FAIL)" "$log" | tail -1 || true)
[[ -n $verdict ]] || fail "the simulation gave no verdict; see $log"
echo "${verdict/scan_shift:/scan_shift $level:}"
[[ $verdict == "scan_shift: PASS"* ]]
