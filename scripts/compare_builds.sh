#!/usr/bin/env bash
# ============================================================================
# compare_builds.sh
# Two build folders hold the same layouts and hand-off sets
# ============================================================================

# Compares, for each level given, the final DEF and netlist of two build
# folders, and each file of the level's hand-off set: the LEF, Liberty,
# netlist and SDC byte for byte, the SPEF but for its *DATE line, and the
# GDS by cells and shapes (scripts/gds_compare.py), since SPEF and GDS carry
# the date they were written. A level is a build folder's name
# (nxu_bank_g11), with its hand-off set in handoff/SET/LEVEL, where SET and
# LEVEL are given as SET:LEVEL after the level (nxu_bank_g11=g11:nxu_bank).
# Exit 0 when every file is the same, 1 when one differs, 2 when one is
# missing.

set -uo pipefail
cd "$(dirname "$0")/.."

if [[ $# -lt 3 ]]; then
  echo "usage: $0 BUILD_A BUILD_B LEVEL=SET:HANDOFF_LEVEL ..."
  exit 2
fi
a=$1
b=$2
shift 2

status=0
missing=0
differ=0
same=0

verdict() {
  # $1 result (same, differ, missing), $2 what
  case $1 in
    same)    same=$((same + 1)) ;;
    differ)  differ=$((differ + 1)); echo "DIFFERENT: $2" ;;
    missing) missing=$((missing + 1)); echo "MISSING: $2" ;;
  esac
}

compare_file() {
  # $1 path under both folders, $2 kind (bytes, spef, gds)
  local path=$1 kind=$2
  if [[ ! -s $a/$path || ! -s $b/$path ]]; then
    verdict missing "$path"
    return
  fi
  case $kind in
    bytes)
      if cmp -s "$a/$path" "$b/$path"; then verdict same "$path"; else verdict differ "$path"; fi ;;
    spef)
      if cmp -s <(grep -v '^\*DATE' "$a/$path") <(grep -v '^\*DATE' "$b/$path"); then
        verdict same "$path"
      else
        verdict differ "$path"
      fi ;;
    gds)
      python3 scripts/gds_compare.py "$a/$path" "$b/$path" > /dev/null
      case $? in
        0) verdict same "$path" ;;
        1) verdict differ "$path" ;;
        *) verdict missing "$path (unreadable)" ;;
      esac ;;
  esac
}

for entry in "$@"; do
  if [[ ! $entry =~ ^([a-z0-9_]+)=([a-z0-9]+):([a-z_]+)$ ]]; then
    echo "compare_builds: cannot read $entry"
    exit 2
  fi
  level=${BASH_REMATCH[1]}
  set_name=${BASH_REMATCH[2]}
  handoff_level=${BASH_REMATCH[3]}
  compare_file "$level/final.def" bytes
  compare_file "$level/final.v" bytes
  dir=handoff/$set_name/$handoff_level
  for file in "$handoff_level.lef" "${handoff_level}_ss.lib" "${handoff_level}_tt.lib" "${handoff_level}_ff.lib" \
              "$handoff_level.v" "$handoff_level.func.sdc" "$handoff_level.shift.sdc"; do
    compare_file "$dir/$file" bytes
  done
  for corner in ss tt ff; do
    compare_file "$dir/${handoff_level}_$corner.spef" spef
  done
  compare_file "$dir/$handoff_level.gds" gds
done

echo "compare_builds: $same same, $differ different, $missing missing"
if [[ $missing -gt 0 ]]; then
  status=2
elif [[ $differ -gt 0 ]]; then
  status=1
fi
exit $status
