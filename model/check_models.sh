#!/usr/bin/env bash
# usage: check_models.sh RUNS
# Each line of RUNS is "model | name | expect | defines". The expectation is
# "pass", or the text of the property or assertion that must fail.
set -u

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIMEOUT:-300}
rumur=${RUMUR:-rumur}
cc=${MODEL_CC:-gcc}

failures=0

failed() {
  echo "$name: FAIL ($1)"
  failures=$((failures + 1))
}

check() {
  local model=$1 expect=$2
  shift 2
  local log=$build/$name.log
  local verifier=$build/$name
  local run_threads=$threads

  # A broken variant runs on one thread, so that the search order and the
  # first error found are the same in every run.
  [ "$expect" != pass ] && run_threads=1

  # PREPROCESS, GENERATE, COMPILE
  [ -f "$model" ] || { failed "$model not found"; return; }
  "$cc" -E -P -x c -undef -nostdinc "$@" "$model" -o "$verifier.m" 2>"$log" \
    || { failed "preprocessor, see $log"; return; }
  "$rumur" --threads "$run_threads" --deadlock-detection off "$verifier.m" -o "$verifier.c" >>"$log" 2>&1 \
    || { failed "model generation, see $log"; return; }
  "$cc" -std=c11 -O2 -mcx16 "$verifier.c" -o "$verifier" -lpthread >>"$log" 2>&1 \
    || { failed "compile, see $log"; return; }

  # RUN
  local start status seconds states result
  start=$(date +%s.%N)
  timeout "$time_limit" "$verifier" >"$log" 2>&1 </dev/null
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
  [ $status -eq 124 ] && { failed "time-out after $time_limit s"; return; }
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | cut -d' ' -f1)
  [ -n "$states" ] || { failed "no state count, exit status $status, see $log"; return; }

  # VERDICT
  if [ "$expect" = pass ]; then
    if [ $status -ne 0 ] || ! grep -q 'No error found' "$log"; then
      failed "error found, see $log"
      return
    fi
    result="pass"
  else
    if [ $status -eq 0 ]; then
      failed "expected to fail with '$expect' but no error was found"
      return
    fi
    if ! grep -q -F -- "$expect" "$log"; then
      failed "failed, but not with '$expect', see $log"
      return
    fi
    result="fails as expected ($expect)"
  fi
  echo "$name: $result, $states states, $seconds s"
}

command -v "$rumur" >/dev/null || { echo "$rumur not found"; exit 1; }
[ -f "${1:-}" ] || { echo "runs file '${1:-}' not found"; exit 1; }
mkdir -p "$build"

runs=0
while IFS='|' read -r model name expect defines; do
  model=$(echo $model)
  [ -z "$model" ] && continue
  [ "${model:0:1}" = "#" ] && continue
  name=$(echo $name)
  expect=$(echo $expect)
  runs=$((runs + 1))
  check "$model" "$expect" $defines
done <"$1"

[ $runs -gt 0 ] || { echo "no runs in $1"; exit 1; }
echo "$runs runs, $failures failed"
[ $failures -eq 0 ]
