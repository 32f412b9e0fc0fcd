#!/usr/bin/env bash
# ============================================================================
# cell_count.sh
# Cell count figure with a database missing
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

bank=${BANK_ODB:-build/nxu_bank_g11/final.odb}
top=${TOP_ODB:-build/nxu_top_g11/final.odb}
work=build/checks/faults/cell_count
openroad=${OPENROAD:-openroad}
rm -rf "$work"
mkdir -p "$work"

count() {
  env "$@" "$openroad" -no_init -exit scripts/cell_count.tcl
}

if ! count BANK_ODB="$bank" TOP_ODB="$top" > "$work/undamaged.log" 2>&1; then
  grep -e "cell_count" -e "Error" "$work/undamaged.log" || tail -3 "$work/undamaged.log"
  echo "fault cell_count: FAIL, the count does not run on $bank and $top, so the damages show nothing"
  exit 1
fi
grep -e "^  " -e "^cell_count" "$work/undamaged.log"

echo
shown=0
missed=0
for level in bank top; do
  if [[ $level == bank ]]; then
    inputs=(BANK_ODB="$work/absent.odb" TOP_ODB="$top")
  else
    inputs=(BANK_ODB="$bank" TOP_ODB="$work/absent.odb")
  fi
  if count "${inputs[@]}" > "$work/no_$level.log" 2>&1; then
    echo "no_$level: MISSED, the count passed"
    missed=$((missed + 1))
  elif grep -q "cell_count: FAIL, cannot read $work/absent.odb" "$work/no_$level.log"; then
    echo "no_$level: $(grep "^cell_count" "$work/no_$level.log")"
    shown=$((shown + 1))
  else
    echo "no_$level: MISSED, the count failed for another reason; see $work/no_$level.log"
    missed=$((missed + 1))
  fi
done

echo
if [[ $missed -gt 0 ]]; then
  echo "fault cell_count: FAIL, $shown damages shown, $missed not"
  exit 1
fi
echo "fault cell_count: PASS, each of $shown missing databases failed the count"
