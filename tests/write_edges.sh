#!/bin/sh
# The interface rows that the RTL misses sit in the bench's write_edges test, which sign-off's bench does not
# run, since one failing run would stop its mutant count. This runs that test alone through sign-off's bench
# check and writes the verdict: PASS when the test passes, FAIL with the missed rows when it fails.
level=${LEVEL:-etu}
config=signoff/$level.toml
design=${DESIGN:?}
scratch=${SCRATCH:?}
result=${RESULT:?}
jobs=${JOBS:-4}
rm -rf "$scratch"
mkdir -p "$scratch"
python3 - "$design" "$scratch/design.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
design["bench"]["plusargs"] = ["+test=write_edges"]
json.dump(design, open(sys.argv[2], "w"), indent=2)
PY
signoff run "$config" -j "$jobs" --only bench -D design_file="$scratch/design.json" --out "$scratch/signoff" > "$scratch/run.log" 2>&1
log=$scratch/signoff/bench/run.test=write_edges.log
{
    grep -h 'BENCH FAIL write_edges @' "$log" 2>/dev/null | sed 's/ @[0-9]*:/:/' | sort -u
    if grep -q -E '^PASS +bench' "$scratch/run.log"; then
        echo "PASS interface write edges: every row of the write_edges test met"
    elif grep -q -E '^FAIL +bench' "$scratch/run.log" && grep -q 'BENCH FAIL write_edges' "$log"; then
        echo "FAIL interface write edges: $(grep -h 'BENCH FAIL write_edges @' "$log" | sed 's/ @[0-9]*:/:/' | sort -u | wc -l) checks missed"
    else
        echo "no verdict: the write_edges run did not finish, see $scratch/run.log"
    fi
} > "$result"
tail -1 "$result"
