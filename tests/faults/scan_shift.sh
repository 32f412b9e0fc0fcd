#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift check against netlists with broken scan pins
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/checks/netlists/placed/nxu_bank.v}
work=build/checks/faults/scan_shift
rm -rf "$work"
mkdir -p "$work"

if [[ ! -r $netlist ]]; then
  echo "fault scan_shift: FAIL, cannot read $netlist"
  exit 1
fi

shown=0
missed=0
expect() {
  local name=$1 pattern=$2
  if SCAN_SHIFT_DIR=$work/$name scripts/scan_shift.sh nxu_bank "$work/$name.v" > "$work/$name.log" 2>&1; then
    echo "$name: MISSED, the check passed"
    missed=$((missed + 1))
  elif grep -q -e "$pattern" "$work/$name.log"; then
    grep -e "$pattern" "$work/$name.log" | head -2
    grep "scan_shift nxu_bank: FAIL" "$work/$name.log"
    shown=$((shown + 1))
  else
    echo "$name: MISSED, the check failed for another reason; see $work/$name.log"
    missed=$((missed + 1))
  fi
}

# A flop's scan enable tied low, so it takes D in shift
tests/faults/netlist_damage.py "$netlist" SDFH SE "1'b0" "$work/flop_enable.v"
expect flop_enable "^chain [0-9]*: bit"

# A clock gate's test enable tied low, so its flops stop in shift
tests/faults/netlist_damage.py "$netlist" ICG SE "1'b0" "$work/gate_enable.v"
expect gate_enable "^chain [0-9]*: bit"

# A flop's scan input cut from its chain
tests/faults/netlist_damage.py "$netlist" SDFH SI damaged_scan_input "$work/cut_chain.v"
expect cut_chain "^netlist: chain"

if [[ $missed -gt 0 ]]; then
  echo "fault scan_shift: FAIL, $shown damages shown, $missed not"
  exit 1
fi
echo "fault scan_shift: PASS, each of $shown damages failed the check"
