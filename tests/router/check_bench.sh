#!/usr/bin/env bash
# usage: check_bench.sh LOG KNOWN_MISSES
# Every test must pass except the listed misses, which must still fail.
set -u
log=$1
misses=$2
tests=10

[ -f "$log" ] || { echo "$log not found"; exit 1; }
[ -f "$misses" ] || { echo "$misses not found"; exit 1; }
grep -q '^DONE ' "$log" || { echo "$log: the bench did not finish"; exit 1; }
if grep -q -E "${SIM_ERRORS:?no simulator error lines: run the bench through make}" "$log"; then
  echo "$log: simulator error or failed assertion"
  exit 1
fi

count=$(grep -c '^TEST ' "$log")
[ "$count" -eq "$tests" ] || { echo "$log: $count tests reported, $tests expected"; exit 1; }

status=0
while read -r _ name verdict _; do
  if grep -q -x "$name" "$misses"; then
    if [ "$verdict" = PASS ]; then
      echo "$log: $name passes but is listed as a miss"
      status=1
    else
      echo "$log: $name fails (listed miss)"
    fi
  elif [ "$verdict" != PASS ]; then
    echo "$log: $name fails"
    status=1
  fi
done < <(grep '^TEST ' "$log")
[ $status -eq 0 ] && echo "$log: $(grep '^DONE ' "$log")"
exit $status
