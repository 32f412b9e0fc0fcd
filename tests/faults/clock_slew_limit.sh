#!/usr/bin/env bash
# ============================================================================
# clock_slew_limit.sh
# Clock slew limit against damaged copies of a report
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

report=${REPORT:-build/nxu_bank_g11/reports/clock_slew.txt}
work=build/checks/faults/clock_slew_limit
rm -rf "$work"
mkdir -p "$work"

if ! scripts/clock_slew_limit.py "$report" > "$work/undamaged.log" 2>&1; then
  cat "$work/undamaged.log"
  echo "fault clock_slew_limit: FAIL, $report does not pass, so the damages show nothing"
  exit 1
fi
cat "$work/undamaged.log"

# ============================================================================
# Copies
# ============================================================================

sed '1s/worst slew [-0-9.]* ps/worst slew 60.1 ps/' "$report" > "$work/over.txt"
sed '1s/^Clock pins [0-9]*,/Clock pins 0,/' "$report" > "$work/no_pins.txt"
sed '1s/^Clock pins/Clock nets/' "$report" > "$work/garbled.txt"
for copy in over no_pins garbled; do
  if cmp -s "$report" "$work/$copy.txt"; then
    echo "fault clock_slew_limit: FAIL, the first line of $report has nothing for the damage $copy"
    exit 1
  fi
done

# ============================================================================
# Runs
# ============================================================================

echo
shown=0
missed=0
expect() {
  local name=$1 pattern=$2 copy=$3
  if scripts/clock_slew_limit.py "$report" "$copy" > "$work/$name.log" 2>&1; then
    echo "$name: MISSED, the check passed"
    missed=$((missed + 1))
  elif grep -q -e "$pattern" "$work/$name.log"; then
    echo "$name: $(grep "^clock_slew" "$work/$name.log")"
    shown=$((shown + 1))
  else
    echo "$name: MISSED, the check failed for another reason; see $work/$name.log"
    missed=$((missed + 1))
  fi
}

expect over    "60.1 ps at .*, over 60 ps"    "$work/over.txt"
expect no_pins "counts no clock pin"          "$work/no_pins.txt"
expect garbled "does not open with"           "$work/garbled.txt"
expect missing "cannot read"                  "$work/absent.txt"

echo
if [[ $missed -gt 0 ]]; then
  echo "fault clock_slew_limit: FAIL, $shown damages shown, $missed not"
  exit 1
fi
echo "fault clock_slew_limit: PASS, each of $shown damages failed the check"
