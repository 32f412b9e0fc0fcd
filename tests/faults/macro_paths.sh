#!/usr/bin/env bash
# ============================================================================
# macro_paths.sh
# List pointer paths into the macros against damaged constraints
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

signoff_top=${TOP_SIGNOFF:-build/signoff/nxu_top_g11}
signoff_bank=${BANK_SIGNOFF:-build/signoff/nxu_bank_g11}
sdc=${SDC:-constraints/nxu_top_g11.func.sdc}
work=build/checks/faults/macro_paths
sta=${STA:-sta}
rm -rf "$work"
mkdir -p "$work"

run() {
  local corner=$1 spef
  shift
  spef=$(tr a-z A-Z <<< "$corner").spef
  env CORNER="$corner" TOP_NETLIST="$signoff_top/layout/final.v" BANK_NETLIST="$signoff_bank/layout/final.v" \
    TOP_SPEF="$signoff_top/parasitics/$spef" BANK_SPEF="$signoff_bank/parasitics/$spef" SDC="$sdc" WORK_DIR="$work" \
    "$@" "$sta" -no_init -exit scripts/macro_paths.tcl
}

# ============================================================================
# Damaged constraints
# ============================================================================

# xclk at 300 ps, so that setup fails at SS, and 1000 ps of hold
# uncertainty, so that hold fails at FF
sed 's/-period [0-9.]* \[get_ports xclk\]/-period 300 [get_ports xclk]/' "$sdc" > "$work/short_period.sdc"
if cmp -s "$sdc" "$work/short_period.sdc"; then
  echo "fault macro_paths: FAIL, $sdc has no xclk period to change"
  exit 1
fi
{ cat "$sdc"; echo "set_clock_uncertainty -hold 1000 [all_clocks]"; } > "$work/hold_uncertainty.sdc"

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

expect no_netlist   "cannot read"                         ss TOP_NETLIST="$work/absent.v"
expect short_period "^macro_paths ss: FAIL, .*macros -"   ss SDC="$work/short_period.sdc"
expect hold         "^macro_paths ff: FAIL, .*macros -"   ff SDC="$work/hold_uncertainty.sdc"

echo
if [[ $missed -gt 0 ]]; then
  echo "fault macro_paths: FAIL, $shown damages shown, $missed not"
  exit 1
fi
echo "fault macro_paths: PASS, each of $shown damages failed the check"
