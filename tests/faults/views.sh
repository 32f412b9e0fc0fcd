#!/usr/bin/env bash
# ============================================================================
# views.sh
# View check against damaged copies of the top's Liberty
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

revision=${VIEW_REVISION:-base}
handoff=build/handoff/$revision
view=$handoff/nxu_top/nxu_top_ss.lib
work=build/checks/faults/views
sta=${STA:-sta}
rm -rf "$work"
mkdir -p "$work"

if [[ ! -r $view ]]; then
  echo "fault views: FAIL, cannot read $view"
  exit 1
fi

# Each run keeps its bank figures and joined parasitics apart
run() {
  local name=$1
  shift
  env CORNER=ss HANDOFF_DIR="$handoff" WORK_DIR="$work/$name" "$@" "$sta" -no_init -exit scripts/check_views.tcl \
    > "$work/$name.log" 2>&1
}

# ============================================================================
# Damaged copies
# ============================================================================

# 5 ps more setup on one AHB input, 5 ps more clock to output on a bank's
# cluster output, and the hold arc of a link input dropped
python3 - "$view" "$work/damaged.lib" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()

def pin_span(name):
    start = text.index(f'pin("{name}")')
    depth, at = 0, text.index("{", start)
    while True:
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        at += 1
        if depth == 0:
            return start, at

def timing_groups(start, end):
    at = start
    while (found := text.find("timing()", at, end)) >= 0:
        depth, close = 0, text.index("{", found)
        while True:
            depth += {"{": 1, "}": -1}.get(text[close], 0)
            close += 1
            if depth == 0:
                break
        yield found, close
        at = close

start, end = pin_span("ahb_haddr[0]")
for first, last in timing_groups(start, end):
    group = text[first:last]
    if "setup_rising" in group:
        rise = re.search(r'rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)', group)
        shifted = group[:rise.start(1)] + f"{float(rise[1]) + 5.0:.5f}" + group[rise.end(1):]
        text = text[:first] + shifted + text[last:]
        break
else:
    sys.exit("no setup arc on ahb_haddr[0]")

start, end = pin_span("clu0_ul_data[0]")
found = re.search(r'cell_rise\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)', text[start:end])
if not found:
    sys.exit("no cell_rise table on clu0_ul_data[0]")
first, last = start + found.start(1), start + found.end(1)
shifted = ",".join(f"{float(value) + 5.0:.5f}" for value in found[1].split(","))
text = text[:first] + shifted + text[last:]

start, end = pin_span("lnk0_rx_data[0]")
for first, last in timing_groups(start, end):
    if "hold_rising" in text[first:last]:
        text = text[:first] + text[last:]
        break
else:
    sys.exit("no hold arc on lnk0_rx_data[0]")
open(sys.argv[2], "w").write(text)
PYTHON

# One attribute without its colon
sed '0,/timing_type : setup_rising;/s//timing_type setup_rising;/' "$view" > "$work/garbled.lib"
if cmp -s "$view" "$work/garbled.lib"; then
  echo "fault views: FAIL, the view has no setup arc to garble"
  exit 1
fi

# ============================================================================
# Runs
# ============================================================================

# The garbled view stops before any timing. The undamaged and damaged views
# are then timed side by side, two sessions at a time.
run garbled VIEW_LIB="$work/garbled.lib" || true
run undamaged &
undamaged=$!
run damaged VIEW_LIB="$work/damaged.lib" &
damaged=$!
wait $undamaged || true
wait $damaged || true

grep -e '^worst' -e '^check_views' "$work/undamaged.log" || true
if ! grep -q "^check_views ss: \(PASS\|FAIL\)" "$work/undamaged.log"; then
  echo "fault views: FAIL, the undamaged view was not checked; see $work/undamaged.log"
  exit 1
fi
echo

# A damage is shown when its arc is flagged in the damaged run and was not
# in the undamaged one, whose own findings therefore show nothing here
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

expect garbled "" "lines of .* are not understood"
expect damaged "ahb_haddr\[0\] *setup *rise " "BEYOND"
expect damaged "clu0_ul_data\[0\] *output *rise " "BEYOND"
expect damaged "lnk0_rx_data\[0\] *hold *rise " "no arc in the view"
expect damaged "" "check_views ss: FAIL, .*arcs missing.*arcs beyond tolerance"

if [[ $missed -gt 0 ]]; then
  echo "fault views: FAIL, $shown damages shown, $missed not"
  exit 1
fi
echo "fault views: PASS, each of $shown damages failed the check"
