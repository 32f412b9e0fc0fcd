#!/usr/bin/env bash
# ============================================================================
# ir_split.sh
# IR split check against damaged sign-off reports
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

bank=${BANK_REPORT:-build/signoff/nxu_bank/report.json}
top=${TOP_REPORT:-build/signoff/nxu_top/report.json}
work=build/checks/faults/ir_split
rm -rf "$work"
mkdir -p "$work"

# Until signoff has written both reports, two reports of its layout with
# round figures stand in, and the run says so
if [[ -r $bank && -r $top ]]; then
  cp "$bank" "$work/bank.json"
  cp "$top" "$work/top.json"
  echo "inputs: $bank and $top"
else
  echo "inputs: stand-in reports, since signoff has not written $bank and $top"
  for level in bank top; do
    python3 - "$work/$level.json" <<'PYTHON'
import json, sys
items = [{"name": "drop/VDD", "status": "pass", "text": "1 % (at most 1.5), 7 mV at u_cell (10, 20)"},
         {"name": "drop/VSS", "status": "pass", "text": "0.5 % (at most 1.5), 3.5 mV at u_cell (10, 20)"}]
report = {"verdict": "PARTIAL", "figures": {"ir_drop_pct": 1.0, "ir_drop_mv": 7.0},
          "checks": {"ir": {"status": "pass", "items": items, "figures": {}, "notes": []}}}
json.dump(report, open(sys.argv[1], "w"), indent=1)
PYTHON
  done
  mkdir -p "$work/ir"
  {
    echo "Instance,Voltage,X location,Y location"
    for bank in 0 1 2 3; do
      echo "u_bank$bank,0.6965,$((bank * 90 + 45)),80"
    done
  } > "$work/ir/VDD.voltage.csv"
fi

if ! scripts/ir_split.py --bank "$work/bank.json" --top "$work/top.json" > "$work/undamaged.log"; then
  cat "$work/undamaged.log"
  echo "fault ir_split: FAIL, the undamaged reports do not pass, so the damages show nothing"
  exit 1
fi
cat "$work/undamaged.log"

shown=0
missed=0
run() {
  local name=$1 pattern=$2
  shift 2
  if scripts/ir_split.py "$@" > "$work/$name.log" 2>&1; then
    echo "$name: MISSED, the check passed"
    missed=$((missed + 1))
  elif grep -q "$pattern" "$work/$name.log"; then
    echo "$name: $(tail -1 "$work/$name.log")"
    shown=$((shown + 1))
  else
    echo "$name: MISSED, the check failed for another reason; see $work/$name.log"
    missed=$((missed + 1))
  fi
}

# A drop over the level's share, a lost figure, a check that did not run,
# and no report at all
tests/faults/report_damage.py over "$work/bank.json" "$work/over.json"
tests/faults/report_damage.py figure "$work/top.json" "$work/figure.json"
tests/faults/report_damage.py error "$work/top.json" "$work/error.json"
echo
run over    "bank 1.600% over 1.5%" --bank "$work/over.json" --top "$work/top.json"
run figure  "has no figure ir_drop_pct" --bank "$work/bank.json" --top "$work/figure.json"
run error   "did not run" --bank "$work/bank.json" --top "$work/error.json"
run missing "cannot read" --bank "$work/bank.json" --top "$work/absent.json"

if [[ $missed -gt 0 ]]; then
  echo "fault ir_split: FAIL, $shown damages shown, $missed not"
  exit 1
fi
echo "fault ir_split: PASS, each of $shown damages failed the check"
