#!/usr/bin/env bash
# ============================================================================
# bench_faults.sh
# Fault cases of the RTL that the top-level bench must catch
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

# The first argument names the revision: the base, the ECO, whose patched
# sources make eco-sources writes, or the 1.1 GHz grade, whose sources make
# g11-sources writes. Each further argument is a fault case from tests/cases
# (default: every tests/cases/bench_*.patch). For each case the RTL is copied
# with the case applied, sign-off builds the bench and runs every bench run
# of the configuration, and the case passes only when the bench builds and
# at least one run ends with a BENCH FAIL line. That the same runs pass
# without the fault is the bench check of sign-off itself (make ci).
revision=${1:-}
shift || true
if [[ $revision != base && $revision != eco && $revision != g11 ]]; then
  echo "usage: $0 base|eco|g11 [tests/cases/bench_CASE.patch ...]"
  exit 2
fi
cases=("$@")
if [[ ${#cases[@]} -eq 0 ]]; then
  cases=(tests/cases/bench_*.patch)
fi
if [[ ! -r ${cases[0]} ]]; then
  echo "bench faults $revision: FAIL, no fault case in tests/cases"
  exit 1
fi

config=nxu_top
sources=.
[[ $revision == eco ]] && config=nxu_top_eco && sources=build/eco/src
[[ $revision == g11 ]] && config=nxu_top_g11 && sources=build/g11/src
if [[ ! -r designs/$config.json || ! -r signoff/$config.toml ]]; then
  echo "bench faults $revision: FAIL, designs/$config.json or signoff/$config.toml missing"
  exit 1
fi
if [[ $revision != base && ! -r $sources/.patched ]]; then
  echo "bench faults $revision: FAIL, $sources is missing (make $revision-sources)"
  exit 1
fi

root=${BENCH_FAULTS_DIR:-build/checks/bench_faults}/$revision

# Paths under the revision's rtl/ and tb/ move to the case's copy
prefix=""
[[ $sources != . ]] && prefix="$sources/"

status=0
for fault in "${cases[@]}"; do
  name=$(basename "$fault" .patch)
  work=$root/$name
  rm -rf "$work"
  mkdir -p "$work/src"
  if [[ ! -r $fault ]]; then
    echo "$name: FAIL, $fault is missing"
    status=1
    continue
  fi
  cp -r "$sources/rtl" "$sources/tb" "$work/src/"
  if ! patch -d "$work/src" -p1 --no-backup-if-mismatch --batch < "$fault" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log"
    echo "$name: FAIL, the case does not apply to the $revision sources"
    status=1
    continue
  fi

  jq --arg from "$prefix" --arg to "$work/src/" '
    def move: if startswith($from + "rtl/") or startswith($from + "tb/") then $to + .[($from | length):] else . end;
    .files |= map(move) | .bench.files |= map(move) | .model |= move' designs/$config.json > "$work/$config.json"
  if grep -q "\"${prefix}rtl/\|\"${prefix}tb/" "$work/$config.json"; then
    echo "$name: FAIL, a source path of designs/$config.json was not moved to the case's copy"
    status=1
    continue
  fi
  sed "s#^design *=.*#design  = \"$work/$config.json\"#" signoff/$config.toml > "$work/$config.toml"
  if ! grep -q "^design  = \"$work/$config.json\"" "$work/$config.toml"; then
    echo "$name: FAIL, signoff/$config.toml has no design line to replace"
    status=1
    continue
  fi

  signoff run "$work/$config.toml" --only bench --out "$work/signoff" -j "${BENCH_FAULTS_JOBS:-5}" \
    > "$work/signoff.log" 2>&1 || true
  report=$work/signoff/report.json
  if [[ ! -r $report ]]; then
    tail -5 "$work/signoff.log"
    echo "$name: FAIL, sign-off wrote no report"
    status=1
    continue
  fi

  # The bench must have been built and run: a fault that stops the build
  # shows nothing about the tests
  runs=$(jq -r '.bench.plusargs | length' "$work/$config.json")
  logs=$(find "$work/signoff/bench" -maxdepth 1 -name 'run.*.log' 2> /dev/null | wc -l)
  if [[ $logs -ne $runs ]]; then
    tail -5 "$work/signoff.log"
    echo "$name: FAIL, $logs of $runs bench runs have a log (the bench did not build or run)"
    status=1
    continue
  fi
  caught=$(grep -l "^BENCH FAIL" "$work"/signoff/bench/run.*.log 2> /dev/null || true)
  if [[ -z $caught ]]; then
    echo "$name: FAIL, every bench run passed with the fault in"
    status=1
    continue
  fi
  for log in $caught; do
    run=$(basename "$log" .log)
    echo "$name: caught by ${run#run.}: $(grep -m1 "^BENCH FAIL" "$log" | cut -c1-200)"
  done
done

if [[ $status -eq 0 ]]; then
  echo "bench faults $revision: PASS, the bench caught ${#cases[@]} of ${#cases[@]} fault cases"
else
  echo "bench faults $revision: FAIL"
fi
exit $status
