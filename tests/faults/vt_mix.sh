#!/usr/bin/env bash
# ============================================================================
# vt_mix.sh
# Vt mix check against a copy with a third of cells SLVT
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

level=${1:-nxu_bank}
odb=${ODB:-build/$level/placed.odb}
work=build/checks/faults/vt_mix/$level
openroad=${OPENROAD:-openroad}
rm -rf "$work"
mkdir -p "$work"

if [[ ! -r $odb ]]; then
  echo "fault vt_mix $level: FAIL, cannot read $odb"
  exit 1
fi

if ! ODB=$odb "$openroad" -no_init -exit scripts/vt_mix.tcl > "$work/undamaged.log" 2>&1; then
  grep "vt_mix" "$work/undamaged.log" || tail -3 "$work/undamaged.log"
  echo "fault vt_mix $level: FAIL, the undamaged database does not pass, so the damage shows nothing"
  exit 1
fi
grep "vt_mix\|cells," "$work/undamaged.log"

DAMAGE=slvt ODB=$odb OUTPUT=$work/slvt.odb "$openroad" -no_init -exit tests/faults/database_damage.tcl > "$work/damage.log" 2>&1 \
  || { echo "fault vt_mix $level: FAIL, the damage could not be made; see $work/damage.log"; exit 1; }

if ODB=$work/slvt.odb "$openroad" -no_init -exit scripts/vt_mix.tcl > "$work/damaged.log" 2>&1; then
  grep "vt_mix\|cells," "$work/damaged.log"
  echo "fault vt_mix $level: FAIL, the check passed the damaged copy"
  exit 1
fi
grep "vt_mix\|cells," "$work/damaged.log"
if ! grep -q "vt_mix $level: FAIL, SLVT" "$work/damaged.log"; then
  echo "fault vt_mix $level: FAIL, the check failed for another reason; see $work/damaged.log"
  exit 1
fi
echo "fault vt_mix $level: PASS, the check failed on the damaged copy"
