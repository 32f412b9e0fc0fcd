#!/usr/bin/env bash
# ============================================================================
# compare_lef.sh
# LEF comparison against a copy with one pin moved
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

reference=${REFERENCE:-views/bank/nxu_bank.lef}
pin=${PIN:-cfg_ack}
tech_lef=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lef/asap7_tech_1x_201209.lef
work=build/checks/faults/compare_lef
rm -rf "$work"
mkdir -p "$work"

for file in "$reference" "$tech_lef"; do
  if [[ ! -r $file ]]; then
    echo "fault compare_lef: FAIL, cannot read $file"
    exit 1
  fi
done

# ============================================================================
# Copies
# ============================================================================

cp "$reference" "$work/unmoved.lef"

# The pin's first rectangle one track along the edge, by its layer's pitch
# across the layer's routing direction
python3 - "$reference" "$tech_lef" "$pin" "$work/moved.lef" <<'PYTHON'
import re, sys
from decimal import Decimal
reference, tech_lef, pin, output = sys.argv[1:]
text = open(reference).read()
tech = open(tech_lef).read()

block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
if not block:
    sys.exit(f"no pin {pin} in {reference}")
layer = re.search(r"LAYER (\S+) ;", block[0])[1]
rect = re.search(r"RECT +(\S+) (\S+) (\S+) (\S+) ;", block[0])
rule = re.search(rf"^LAYER {layer}\n(.*?)^END {layer}", tech, re.M | re.S)
if not rule:
    sys.exit(f"no layer {layer} in {tech_lef}")
pitch = Decimal(re.search(r"PITCH (\S+) ;", rule[1])[1])
vertical = "DIRECTION VERTICAL" in rule[1]

x1, y1, x2, y2 = (Decimal(value) for value in rect.groups())
if vertical:
    x1, x2 = x1 + pitch, x2 + pitch
else:
    y1, y2 = y1 + pitch, y2 + pitch
moved = block[0][:rect.start()] + f"RECT  {x1} {y1} {x2} {y2} ;" + block[0][rect.end():]
open(output, "w").write(text[:block.start()] + moved + text[block.end():])
print(f"moved: pin {pin} on {layer} by {pitch} um in {'x' if vertical else 'y'}, "
      f"RECT {' '.join(rect.groups())} to {x1} {y1} {x2} {y2}")
PYTHON

# A rectangle with three coordinates
sed "0,/^\( *RECT *[^ ]* [^ ]* [^ ]*\) [^ ]* ;/s//\1 ;/" "$reference" > "$work/garbled.lef"
if cmp -s "$reference" "$work/garbled.lef"; then
  echo "fault compare_lef: FAIL, the reference has no rectangle to garble"
  exit 1
fi

# ============================================================================
# Runs
# ============================================================================

if ! scripts/compare_lef.py "$reference" "$work/unmoved.lef" > "$work/unmoved.log" 2>&1; then
  cat "$work/unmoved.log"
  echo "fault compare_lef: FAIL, the unmoved copy does not pass, so the damages show nothing"
  exit 1
fi
echo "unmoved: $(tail -1 "$work/unmoved.log")"

shown=0
missed=0
expect() {
  local name=$1 pattern=$2 built=$3
  if scripts/compare_lef.py "$reference" "$built" > "$work/$name.log" 2>&1; then
    echo "$name: MISSED, the check passed"
    missed=$((missed + 1))
  elif grep -q -e "$pattern" "$work/$name.log"; then
    grep -e "$pattern" "$work/$name.log" | sed "s/^/$name: /"
    shown=$((shown + 1))
  else
    echo "$name: MISSED, the check failed for another reason; see $work/$name.log"
    missed=$((missed + 1))
  fi
}

expect moved   "pin $pin: RECT" "$work/moved.lef"
expect garbled "cannot parse"   "$work/garbled.lef"
expect missing "cannot read"    "$work/absent.lef"

if [[ $missed -gt 0 ]]; then
  echo "fault compare_lef: FAIL, $shown damages shown, $missed not"
  exit 1
fi
echo "fault compare_lef: PASS, each of $shown damages failed the check"
