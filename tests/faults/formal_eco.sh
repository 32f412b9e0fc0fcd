#!/usr/bin/env bash
# ============================================================================
# formal_eco.sh
# ECO freeze flag proof against damaged RTL, of the ECO revision (no
# argument, or 'eco') or of the 1.1 GHz grade ('g11'), whose patch folds the
# invalid-word term into the OR of the other flags and so has a damage of
# its own for that term
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

revision=${1:-eco}
case $revision in
  eco) drop_term=formal_eco_drop_term ;;
  g11) drop_term=formal_g11_drop_term ;;
  *)   echo "formal_eco.sh: unknown revision '$revision'"; exit 2 ;;
esac

make_cmd=${MAKE:-make}
work=build/formal/freeze_flags_${revision}_faults
rm -rf "$work"
mkdir -p "$work"

# Proof on the patched RTL as it stands
if ! "$make_cmd" --no-print-directory formal-$revision; then
  echo "fault formal_$revision: FAIL, the proof does not pass on the $revision RTL"
  exit 1
fi

# Each damage and the assertions that may report it first
declare -A expected=(
  [$drop_term]='freeze_term|freeze_latch|inv_freeze_edge'
  [formal_eco_untaken_flag]='inv_flag'
  [formal_eco_entry_flag]='buffer_flag|inv_flag'
)

status=0
for name in $drop_term formal_eco_untaken_flag formal_eco_entry_flag; do
  copy=$work/$name
  mkdir -p "$copy"
  cp -r build/$revision/src/rtl "$copy/rtl"
  if ! patch -d "$copy" -p1 --no-backup-if-mismatch --batch < "tests/cases/$name.patch" > "$copy/patch.log"; then
    cat "$copy/patch.log"
    echo "fault $name: FAIL, the damage does not apply to the $revision RTL"
    status=1
    continue
  fi

  # Same proof, reading the damaged copy
  sed "s#build/eco/src/rtl/#$copy/rtl/#" formal/freeze_flags_eco.sby > "$copy/freeze_flags_eco.sby"
  if sby -f -j 2 --prefix "$copy/proof" "$copy/freeze_flags_eco.sby" prove > "$copy/proof.log" 2>&1; then
    echo "fault $name: FAIL, the proof passed the damaged RTL"
    status=1
    continue
  fi
  grep -E 'Assert failed|summary: (engine|Elapsed clock)|DONE' "$copy/proof.log" | head -6
  if ! grep -q 'DONE (FAIL' "$copy/proof.log" \
     || ! grep -E 'Assert failed' "$copy/proof.log" | grep -qE ": ([^ ]*\.)?(${expected[$name]})\s*$"; then
    echo "fault $name: FAIL, the proof failed for another reason"
    status=1
    continue
  fi
  echo "fault $name: PASS, the proof failed on the damaged RTL"
done

exit $status
