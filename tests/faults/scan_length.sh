#!/usr/bin/env bash
# ============================================================================
# scan_length.sh
# Scan length check against damaged chain tables
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

chains=${CHAINS:-build/checks/g11/scan_shift/nxu_top/scan_chains.json}
work=build/checks/faults/scan_length
rm -rf "$work"
mkdir -p "$work"

if ! scripts/scan_length.py "$chains" > "$work/undamaged.log" 2>&1; then
  cat "$work/undamaged.log"
  echo "fault scan_length: FAIL, $chains does not pass, so the damages show nothing"
  exit 1
fi
cat "$work/undamaged.log"

# ============================================================================
# Copies
# ============================================================================

# The last chain one flop over the limit, a table without chains, and a
# table cut short
python3 - "$chains" "$work" <<'PYTHON'
import json, sys
source, work = sys.argv[1:]
trace = json.load(open(source))
trace["chains"][-1]["flops"] = 401
json.dump(trace, open(f"{work}/long.json", "w"))
trace["chains"] = []
json.dump(trace, open(f"{work}/empty.json", "w"))
text = open(source).read()
open(f"{work}/cut.json", "w").write(text[:len(text) // 2])
PYTHON

# ============================================================================
# Runs
# ============================================================================

echo
shown=0
missed=0
expect() {
  local name=$1 pattern=$2 copy=$3
  if scripts/scan_length.py "$copy" > "$work/$name.log" 2>&1; then
    echo "$name: MISSED, the check passed"
    missed=$((missed + 1))
  elif grep -q -e "$pattern" "$work/$name.log"; then
    echo "$name: $(grep "^scan_length" "$work/$name.log" | cut -c1-160)"
    shown=$((shown + 1))
  else
    echo "$name: MISSED, the check failed for another reason; see $work/$name.log"
    missed=$((missed + 1))
  fi
}

expect long    "has 401 flops"       "$work/long.json"
expect empty   "lists no chain"      "$work/empty.json"
expect cut     "holds no chain table" "$work/cut.json"
expect missing "cannot read"         "$work/absent.json"

echo
if [[ $missed -gt 0 ]]; then
  echo "fault scan_length: FAIL, $shown damages shown, $missed not"
  exit 1
fi
echo "fault scan_length: PASS, each of $shown damages failed the check"
