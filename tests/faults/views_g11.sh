#!/usr/bin/env bash
# ============================================================================
# views_g11.sh
# View check with derated bank views against damaged inputs
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

handoff=${HANDOFF_DIR:-build/handoff/g11}
view=${VIEW_LIB:-$handoff/nxu_top/nxu_top_ss.lib}
bank_view=${BANK_VIEW:-build/nxu_bank_g11/views/nxu_bank_ss.lib}
sdc=${SDC:-constraints/nxu_top_g11.func.sdc}
work=build/checks/faults/views_g11
sta=${STA:-sta}
rm -rf "$work"
mkdir -p "$work"

for file in "$view" "$bank_view" "$sdc"; do
  if [[ ! -r $file ]]; then
    echo "fault views_g11: FAIL, cannot read $file"
    exit 1
  fi
done

# Each run keeps its bank figures and joined parasitics apart
run() {
  local name=$1
  shift
  env CORNER=ss HANDOFF_DIR="$handoff" VIEW_LIB="$view" BANK_VIEW="$bank_view" SDC="$sdc" \
    BANK_VIEW_DERATED=1 WORK_DIR="$work/$name" "$@" "$sta" -no_init -exit scripts/check_views.tcl \
    > "$work/$name.log" 2>&1
}

# ============================================================================
# Damaged copy
# ============================================================================

# Two arcs into a bank moved by 10 ps: hold rise of a cluster ready input,
# whose check takes the pin load term, and setup fall of a cluster data bit
python3 - "$view" "$work/damaged.lib" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()

def group_end(start):
    depth, at = 0, text.index("{", start)
    while True:
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        at += 1
        if depth == 0:
            return at

def shift(pin, kind, edge, change):
    global text
    start = text.index(f'pin("{pin}")')
    end = group_end(start)
    at = start
    while (found := text.find("timing()", at, end)) >= 0:
        close = group_end(found)
        group = text[found:close]
        value = re.search(edge + r'_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)', group)
        if f"timing_type : {kind}_rising;" in group and value:
            moved = f"{float(value[1]) + change:.5f}"
            text = text[:found + value.start(1)] + moved + text[found + value.end(1):]
            return
        at = close
    sys.exit(f"no scalar {kind} {edge} arc on {pin}")

shift("clu0_ul_rdy", "hold", "rise", 10.0)
shift("clu0_ld_data[0]", "setup", "fall", -10.0)
open(sys.argv[2], "w").write(text)
PYTHON

# ============================================================================
# Runs
# ============================================================================

# The bank view's terms without BANK_VIEW_DERATED stop before any timing.
# The undamaged and damaged views are then timed side by side.
run plain BANK_VIEW_DERATED=0 || true
run undamaged &
undamaged=$!
run damaged VIEW_LIB="$work/damaged.lib" &
damaged=$!
wait $undamaged || true
wait $damaged || true

grep -e '^worst' -e '^check_views' "$work/undamaged.log" || true
if ! grep -q "^check_views ss: \(PASS\|FAIL\)" "$work/undamaged.log"; then
  echo "fault views_g11: FAIL, the undamaged view was not checked; see $work/undamaged.log"
  exit 1
fi
echo

# A damage is shown when its arc is flagged in the damaged run and was not
# in the undamaged one
shown=0
missed=0
expect() {
  local name=$1 arc=$2 flag=$3
  if grep -q "^check_views ss: PASS" "$work/$name.log"; then
    echo "$name: MISSED, the check passed"
    missed=$((missed + 1))
  elif [[ -n $arc ]] && grep -e "^$arc" "$work/undamaged.log" | grep -q -e "$flag"; then
    echo "$name: MISSED, the undamaged view is flagged there too"
    missed=$((missed + 1))
  elif grep -e "^$arc" "$work/$name.log" | grep -q -e "$flag"; then
    echo "$name: $(grep -e "^$arc" "$work/$name.log" | grep -e "$flag" | head -1 | cut -c1-160)"
    shown=$((shown + 1))
  else
    echo "$name: MISSED, the check failed for another reason; see $work/$name.log"
    missed=$((missed + 1))
  fi
}

expect plain "" "has derated checks, so BANK_VIEW_DERATED=1 is needed"
expect damaged "clu0_ul_rdy *hold *rise " "BEYOND.*derated, pin load"
expect damaged "clu0_ld_data\[0\] *setup *fall " "BEYOND.*derated, table"
expect damaged "" "check_views ss: FAIL, .*arcs beyond tolerance"

if [[ $missed -gt 0 ]]; then
  echo "fault views_g11: FAIL, $shown damages shown, $missed not"
  exit 1
fi
echo "fault views_g11: PASS, each of $shown damages failed the check"
