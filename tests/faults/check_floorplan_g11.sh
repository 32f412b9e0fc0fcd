#!/usr/bin/env bash
# ============================================================================
# check_floorplan_g11.sh
# Floorplan check by a grade level's name
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

level=${1:-nxu_bank_g11}
odb=${ODB:-build/$level/final.odb}
floorplan=${FLOORPLAN_ODB:-$(dirname "$odb")/floorplan.odb}
work=build/checks/faults/check_floorplan_g11/$level
openroad=${OPENROAD:-openroad}
rm -rf "$work"
mkdir -p "$work"

case $level in
  nxu_bank_g11) other=nxu_top_g11; limit=6 ;;
  nxu_top_g11)  other=nxu_bank_g11; limit=7 ;;
  *) echo "usage: $0 nxu_bank_g11|nxu_top_g11"; exit 2 ;;
esac
for file in "$odb" "$floorplan" "flow/$level.tcl"; do
  if [[ ! -r $file ]]; then
    echo "fault check_floorplan_g11 $level: FAIL, cannot read $file"
    exit 1
  fi
done

check() {
  env ODB="$odb" FLOORPLAN_ODB="$floorplan" "$@" "$openroad" -no_init -exit scripts/check_floorplan.tcl
}

# ============================================================================
# Undamaged run with the grade's settings
# ============================================================================

if ! check DESIGN="$level" > "$work/undamaged.log" 2>&1; then
  grep -E "^[a-z_]+ +FAIL |^check_floorplan|Error" "$work/undamaged.log" || tail -3 "$work/undamaged.log"
  echo "fault check_floorplan_g11 $level: FAIL, the undamaged database does not pass, so the damages show nothing"
  exit 1
fi
grep -E "^setting_layer|^check_floorplan" "$work/undamaged.log"

shown=0
missed=0
expect() {
  local name=$1 pattern=$2
  shift 2
  if check "$@" > "$work/$name.log" 2>&1; then
    echo "$name: MISSED, the check passed"
    missed=$((missed + 1))
  elif grep -q -e "$pattern" "$work/$name.log"; then
    echo "$name: $(grep -e "$pattern" "$work/$name.log" | head -1)"
    shown=$((shown + 1))
  else
    echo "$name: MISSED, the check failed for another reason; see $work/$name.log"
    missed=$((missed + 1))
  fi
}

# ============================================================================
# Damages
# ============================================================================

echo

# The grade's settings with signal routing one layer over the level's limit
cp "flow/$level.tcl" "$work/settings_bad.tcl"
echo "set signal_layers M2-M$((limit + 1))" >> "$work/settings_bad.tcl"
expect setting_layer "^setting_layer *FAIL" DESIGN="$level" SETTINGS="$work/settings_bad.tcl"

# The other grade level's name on this database
expect other_level "holds nxu_[a-z]*, not" DESIGN="$other"

# A grade name that the check does not know
expect unknown_grade "DESIGN is ${level/_g11/_g12}, not" DESIGN="${level/_g11/_g12}"

echo
if [[ $missed -gt 0 ]]; then
  echo "fault check_floorplan_g11 $level: FAIL, $shown damages shown, $missed not"
  exit 1
fi
echo "fault check_floorplan_g11 $level: PASS, each of $shown damages failed the check"
