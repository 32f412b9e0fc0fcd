#!/usr/bin/env bash
# ============================================================================
# four_state.sh
# Icarus run of nxu_top for unknown outputs after reset
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

top_netlist=${1:-}
bank_netlist=${2:-}
rtl=${FOUR_STATE_RTL:-rtl}
work=${FOUR_STATE_DIR:-build/checks/four_state}
mkdir -p "$work"

fail() {
  echo "four_state: FAIL, $*" >&2
  exit 1
}

# ============================================================================
# Sources
# ============================================================================

scripts/cell_models.sh "$work/asap7_cells.v" || fail "no cell models"
models=("$rtl"/models/*.sv)
bank_rtl=("$rtl"/nxu_pkg.sv "$rtl"/lib/*.sv "$rtl"/bank/*.sv)

if [[ -z $top_netlist ]]; then
  what="RTL in $rtl"
  sources=("${bank_rtl[@]}" "$rtl"/top/*.sv)
else
  # The netlist has a port for each bit, so a wrapper gives it buses
  [[ -r $top_netlist ]] || fail "cannot read $top_netlist"
  python3 scripts/netlist.py wrap "$top_netlist" nxu_top "$work/dut.v" || fail "the netlist could not be wrapped"
  if [[ -n $bank_netlist ]]; then
    [[ -r $bank_netlist ]] || fail "cannot read $bank_netlist"
    what="netlists $top_netlist and $bank_netlist"
    sources=("$work/dut.v" "$bank_netlist")
  else
    what="netlist $top_netlist with the bank RTL"
    sources=("$work/dut.v" "${bank_rtl[@]}")
  fi
fi

# ============================================================================
# Compile and run
# ============================================================================

log=$work/four_state.log
echo "four_state: $what"

# Icarus warns on every timing check of the kit models, which it ignores
if ! iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" \
    tests/four_state_tb.sv "${sources[@]}" "${models[@]}" "$work/asap7_cells.v" > "$log" 2>&1; then
  grep -v -e "Timing checks are not supported" -e "ifnone with an edge-sensitive path" "$log" | head -20 >&2
  fail "Icarus could not compile the design; see $log"
fi

vvp -n "$work/four_state.vvp" >> "$log" 2>&1 || true
grep -E "ps: |four_state:" "$log" | grep -v "^four_state: [A-Z]" | head -40 || true
verdict=$(grep -E "^four_state: (PASS|FAIL)" "$log" | tail -1 || true)
[[ -n $verdict ]] || fail "the simulation gave no verdict; see $log"
echo "$verdict"
[[ $verdict == "four_state: PASS"* ]]
