#!/usr/bin/env bash
# ============================================================================
# check_floorplan.sh
# Floorplan check against damaged copies of a level's databases
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

level=${1:-nxu_bank}
odb=${ODB:-build/$level/placed.odb}
floorplan=${FLOORPLAN_ODB:-$(dirname "$odb")/floorplan.odb}
work=build/checks/faults/check_floorplan/$level
openroad=${OPENROAD:-openroad}
rm -rf "$work"
mkdir -p "$work"

for file in "$odb" "$floorplan"; do
  if [[ ! -r $file ]]; then
    echo "fault check_floorplan $level: FAIL, cannot read $file"
    exit 1
  fi
done

check() {
  env DESIGN="$level" "$@" "$openroad" -no_init -exit scripts/check_floorplan.tcl
}

status_of() {
  sed -n "s/^$1 *\(pass\|FAIL\|note\) .*/\1/p" "$2"
}

# ============================================================================
# Undamaged run
# ============================================================================

check ODB="$odb" FLOORPLAN_ODB="$floorplan" > "$work/undamaged.log" 2>&1 || true
grep -E "^[a-z_]+ +(pass|FAIL|note) " "$work/undamaged.log"

shown=0
missed=0

# Each damage must fail its own item, which does not fail on the undamaged
# copy (a note counts, such as wire layers before routing)
expect() {
  local damage=$1 item=$2 log=$work/$1.log
  shift 2
  if [[ ! $(status_of "$item" "$work/undamaged.log") =~ ^(pass|note)$ ]]; then
    echo "$damage: not shown, $item fails on the undamaged database"
    missed=$((missed + 1))
    return
  fi
  if check "$@" > "$log" 2>&1; then
    echo "$damage: MISSED, the check passed"
    missed=$((missed + 1))
  elif [[ $(status_of "$item" "$log") == FAIL ]]; then
    echo "$damage: $(grep -E "^$item +FAIL" "$log")"
    shown=$((shown + 1))
  else
    echo "$damage: MISSED, the check failed without $item; see $log"
    missed=$((missed + 1))
  fi
}

damaged() {
  DAMAGE=$1 ODB=$2 OUTPUT=$work/$1.odb "$openroad" -no_init -exit tests/faults/database_damage.tcl > "$work/$1.damage.log" 2>&1 \
    || { echo "fault check_floorplan $level: FAIL, the damage $1 could not be made; see $work/$1.damage.log"; exit 1; }
  echo "$work/$1.odb"
}

# ============================================================================
# Damaged copies
# ============================================================================

echo
expect pin_side   pin_sides   ODB="$(damaged pin_side "$odb")"   FLOORPLAN_ODB="$floorplan"
expect pin_layer  pin_layers  ODB="$(damaged pin_layer "$odb")"  FLOORPLAN_ODB="$floorplan"
expect wire_layer wire_layers ODB="$(damaged wire_layer "$odb")" FLOORPLAN_ODB="$floorplan"
expect scan_break  scan_structure ODB="$(damaged scan_break "$odb")"  FLOORPLAN_ODB="$floorplan"
expect scan_enable scan_enable    ODB="$(damaged scan_enable "$odb")" FLOORPLAN_ODB="$floorplan"
expect scan_domain scan_domains   ODB="$(damaged scan_domain "$odb")" FLOORPLAN_ODB="$floorplan"

if [[ $level == nxu_bank ]]; then
  expect macro_orient macros      ODB="$(damaged macro_orient "$odb")" FLOORPLAN_ODB="$floorplan"
  expect scan_length  scan_length ODB="$(damaged scan_length "$odb")"  FLOORPLAN_ODB="$floorplan"
  expect utilization  utilization ODB="$odb" FLOORPLAN_ODB="$(damaged utilization "$floorplan")"
else
  expect cluster_pin pin_sides ODB="$(damaged cluster_pin "$odb")" FLOORPLAN_ODB="$floorplan"
  expect bank_row    bank_row  ODB="$(damaged bank_row "$odb")"    FLOORPLAN_ODB="$floorplan"
  expect channels    channels  ODB="$(damaged channels "$odb")"    FLOORPLAN_ODB="$floorplan"
  expect outline     outline   ODB="$(damaged outline "$odb")"     FLOORPLAN_ODB="$floorplan"
fi

# Routing layer setting: one layer above the limit fails, the limit passes
limit=$([[ $level == nxu_bank ]] && echo 6 || echo 7)
cp "flow/$level.tcl" "$work/settings_good.tcl"
cp "flow/$level.tcl" "$work/settings_bad.tcl"
echo "set signal_layers M2-M$limit" >> "$work/settings_good.tcl"
echo "set signal_layers M2-M$((limit + 1))" >> "$work/settings_bad.tcl"
check ODB="$odb" FLOORPLAN_ODB="$floorplan" SETTINGS="$work/settings_good.tcl" > "$work/undamaged.log" 2>&1 || true
expect setting_layer setting_layer ODB="$odb" FLOORPLAN_ODB="$floorplan" SETTINGS="$work/settings_bad.tcl"

echo
if [[ $missed -gt 0 ]]; then
  echo "fault check_floorplan $level: FAIL, $shown damages shown, $missed not"
  exit 1
fi
echo "fault check_floorplan $level: PASS, each of $shown damages failed its item"
