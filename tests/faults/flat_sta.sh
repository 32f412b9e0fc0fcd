#!/usr/bin/env bash
# ============================================================================
# flat_sta.sh
# Flat timing check against bad settings and inputs
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

top=${TOP_NETLIST:-build/checks/netlists/placed/nxu_top.v}
bank=${BANK_NETLIST:-build/checks/netlists/placed/nxu_bank.v}
work=build/checks/faults/flat_sta
sta=${STA:-sta}
rm -rf "$work"
mkdir -p "$work"

for file in "$top" "$bank"; do
  if [[ ! -r $file ]]; then
    echo "fault flat_sta: FAIL, cannot read $file"
    exit 1
  fi
done

run() {
  env CORNER=ss MODE=func "$@" "$sta" -no_init -exit scripts/flat_sta.tcl
}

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

# ============================================================================
# Undamaged placed run
# ============================================================================

run PLACED=1 TOP_NETLIST="$top" BANK_NETLIST="$bank" > "$work/undamaged.log" 2>&1 || true
grep -E "worst (setup|hold) +slack|u_bank0 .*endpoints|^flat_sta" "$work/undamaged.log" | cut -c1-200
if grep -q "u_bank0 freeze path slack" "$work/undamaged.log"; then
  echo "fault flat_sta: FAIL, the freeze path of u_bank0 already fails, so a short period shows nothing"
  exit 1
fi

# ============================================================================
# Damages
# ============================================================================

echo

# xclk at 400 ps in a copy of the functional constraints
sed 's/-period 1000 \[get_ports xclk\]/-period 400 [get_ports xclk]/' constraints/nxu_top.func.sdc > "$work/short_period.sdc"
if cmp -s constraints/nxu_top.func.sdc "$work/short_period.sdc"; then
  echo "fault flat_sta: FAIL, the functional SDC has no 1000 ps xclk to change"
  exit 1
fi
expect short_period "u_bank0 freeze path slack -" PLACED=1 TOP_NETLIST="$top" BANK_NETLIST="$bank" SDC="$work/short_period.sdc"

# u_bank0's frz pin left open in a copy of the top netlist
python3 - "$top" "$work/open_pin.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = re.search(r"^\s*nxu_bank\s+u_bank0\s*\(", text, re.M)
if not start:
    sys.exit("no instance u_bank0")
end = text.index(");", start.end())
block = re.sub(r"\.frz\s*\(\s*[^)]*\)", ".frz()", text[start.start():end], count=1)
open(sys.argv[2], "w").write(text[:start.start()] + block + text[end:])
PYTHON
expect open_pin "pins of u_bank0 are open" PLACED=1 TOP_NETLIST="$work/open_pin.v" BANK_NETLIST="$bank"

# Sign-off views asked for where none exist
expect no_views "cannot read" TOP_NETLIST="$work/absent_final.v" BANK_NETLIST="$bank"

if [[ $missed -gt 0 ]]; then
  echo "fault flat_sta: FAIL, $shown damages shown, $missed not"
  exit 1
fi
echo "fault flat_sta: PASS, each of $shown damages failed the check"
