#!/usr/bin/env bash
# ============================================================================
# flat_sta.sh
# Flat timing check against bad settings and inputs
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

top=${TOP_NETLIST:-build/checks/netlists/placed/nxu_top.v}
bank=${BANK_NETLIST:-build/checks/netlists/placed/nxu_bank.v}
signoff_top=build/signoff/nxu_top/layout/final.v
signoff_bank=build/signoff/nxu_bank/layout/final.v
signoff_bank_spef=build/signoff/nxu_bank/parasitics/SS.spef
work=build/checks/faults/flat_sta
sta=${STA:-sta}
rm -rf "$work"
mkdir -p "$work"

for file in "$top" "$bank" "$signoff_top" "$signoff_bank" "$signoff_bank_spef"; do
  if [[ ! -r $file ]]; then
    echo "fault flat_sta: FAIL, cannot read $file"
    exit 1
  fi
done

# The mended copies of the sequential cells that the check reads
make -s build/checks/liberty/.mended || { echo "fault flat_sta: FAIL, no sequential cell copies"; exit 1; }

run() {
  env CORNER=ss MODE=func SEQ_LIB_DIR=build/checks/liberty "$@" "$sta" -no_init -exit scripts/flat_sta.tcl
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

# The bank's frz port net taken out of a copy of the bank's SPEF, so that
# the top nets to each bank's frz pin lose their bank side
python3 - "$signoff_bank_spef" "$work/no_frz_net.spef" <<'PYTHON'
import sys
removed = 0
block = None
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as out:
    for line in source:
        if line.startswith("*D_NET "):
            block = [line]
        elif block is not None:
            block.append(line)
            if line.startswith("*END"):
                if any(entry.split()[:2] == ["*P", "frz"] for entry in block):
                    removed += 1
                else:
                    out.writelines(block)
                block = None
        else:
            out.write(line)
if removed != 1:
    sys.exit(f"expected one port net frz, found {removed}")
PYTHON
expect no_port_net "partly annotated" TOP_NETLIST="$signoff_top" BANK_NETLIST="$signoff_bank" \
  BANK_SPEF="$work/no_frz_net.spef" WORK_DIR="$work"

# Sign-off views asked for where none exist
expect no_views "cannot read" TOP_NETLIST="$work/absent_final.v" BANK_NETLIST="$bank"

if [[ $missed -gt 0 ]]; then
  echo "fault flat_sta: FAIL, $shown damages shown, $missed not"
  exit 1
fi
echo "fault flat_sta: PASS, each of $shown damages failed the check"
