#!/usr/bin/env bash
# ============================================================================
# invalid_edges.sh
# invalid_edges runs at other xclk periods, and fault cases
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

# sweep: every period and seed must pass. fault: the sources with a fault
# case from tests/cases applied must fail at 1.0 ns and at 909 ps.
mode=${1:-}
revision=${2:-}
fault=${3:-}
if [[ $mode != sweep && $mode != fault ]] || [[ $revision != eco && $revision != g11 ]] ||
   [[ $mode == fault && ! -r $fault ]]; then
  echo "usage: $0 sweep|fault eco|g11 [tests/cases/PATCH]"
  exit 2
fi
config=nxu_top_$revision
sources=build/$revision/src
if [[ ! -r $sources/.patched || ! -r designs/$config.json || ! -r signoff/$config.toml ]]; then
  echo "invalid_edges $mode $revision: FAIL, $sources (make $revision-sources) or the configuration is missing"
  exit 1
fi

name=$mode
[[ $mode == fault ]] && name=$(basename "$fault" .patch)
work=${INVALID_EDGES_DIR:-build/checks/invalid_edges}/${revision}_$name
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Sources and configuration
# ============================================================================

if [[ $mode == fault ]]; then
  cp -r "$sources" "$work/src"
  if ! patch -d "$work/src" -p1 --no-backup-if-mismatch --batch < "$fault" > "$work/patch.log"; then
    echo "invalid_edges fault $revision: FAIL, $fault does not apply"
    exit 1
  fi
  sources=$work/src
  periods=(1.0 0.909)
  seeds=(3)
else
  periods=(${INVALID_EDGES_PERIODS:-0.5 0.6 0.7 0.8 0.9 0.909 0.95 0.98 1.0 1.1 1.2})
  seeds=(${INVALID_EDGES_SEEDS:-1 2 3})
fi
tests=("invalid_edges" "invalid,invalid_edges")

jq --arg from "build/$revision/src" --arg to "$sources" \
  '.files |= map(sub($from; $to)) | .bench.files |= map(sub($from; $to)) | .model |= sub($from; $to)
   | .bench.plusargs = ["+test=invalid_edges +seed=1"]' designs/$config.json > "$work/$config.json"
sed "s#^design *=.*#design  = \"$work/$config.json\"#" signoff/$config.toml > "$work/$config.toml"
if ! grep -q "^design  = \"$work/$config.json\"" "$work/$config.toml"; then
  echo "invalid_edges $mode $revision: FAIL, signoff/$config.toml has no design line to replace"
  exit 1
fi

# ============================================================================
# Bench build
# ============================================================================

# Sign-off builds the bench and runs it once at the design's period. Each
# further run repeats that run's command with another period and seed.
signoff run "$work/$config.toml" --only bench --out "$work/signoff" -j 4 > "$work/signoff.log" 2>&1 || true
command_file=$work/signoff/bench/run.test=invalid_edges,seed=1.log.cmd
if [[ ! -r $command_file ]] || ! grep -q "+test=invalid_edges +seed=1 +period_ns=" "$command_file"; then
  tail -5 "$work/signoff.log"
  echo "invalid_edges $mode $revision: FAIL, sign-off built no bench run to repeat"
  exit 1
fi
base_command=$(sed 's/ +test=invalid_edges +seed=1 +period_ns=[0-9.]*$//' "$command_file")

# ============================================================================
# Runs
# ============================================================================

mkdir -p "$work/runs"
jobs=()
for period in "${periods[@]}"; do
  for seed in "${seeds[@]}"; do
    for test in "${tests[@]}"; do
      jobs+=("$period $seed $test")
    done
  done
done
printf '%s\n' "${jobs[@]}" | xargs -P "${INVALID_EDGES_JOBS:-4}" -L 1 bash -c \
  "$base_command"' +test=$2 +seed=$1 +period_ns=$0 > '"$work/runs"'/$0.$1.$2.log 2>&1 || true'

# ============================================================================
# Verdict
# ============================================================================

status=0
count=0
for job in "${jobs[@]}"; do
  read -r period seed test <<< "$job"
  log=$work/runs/$period.$seed.$test.log
  count=$((count + 1))
  first_fail=$(grep -m1 "BENCH FAIL\|%Error" "$log" 2> /dev/null | cut -c1-160 || true)
  if grep -q "^BENCH PASS$" "$log" 2> /dev/null && [[ -z $first_fail ]]; then
    verdict=pass
  elif [[ -n $first_fail ]]; then
    verdict=fail
  else
    verdict=error
  fi
  printf "%-6s seed %s %-22s %s %s\n" "$period" "$seed" "$test" "$verdict" "$first_fail"
  if [[ $mode == sweep && $verdict != pass ]]; then
    status=1
  elif [[ $mode == fault && $verdict != fail ]]; then
    status=1
  fi
done

if [[ $mode == sweep ]]; then
  if [[ $status -eq 0 ]]; then
    echo "invalid_edges sweep $revision: PASS, $count runs at ${#periods[@]} periods pass"
  else
    echo "invalid_edges sweep $revision: FAIL, a run did not pass"
  fi
else
  if [[ $status -eq 0 ]]; then
    echo "invalid_edges fault $revision $name: PASS, every run failed on the fault"
  else
    echo "invalid_edges fault $revision $name: FAIL, a run did not fail on the fault"
  fi
fi
exit $status
