#!/bin/sh
# Each mutant of the list, planted in a copy of the sources, must fail the bench runs named beside it. The
# unmutated copy must pass every run that the list names. A mutant whose text is not found fails the check.
level=${LEVEL:-etu}
config=signoff/$level.toml
design=${DESIGN:?}
mutants=${MUTANTS:?}
scratch=${SCRATCH:?}
jobs=${JOBS:-4}
rm -rf "$scratch"
mkdir -p "$scratch"
test -s "$mutants" || { echo "no mutants in $mutants"; exit 1; }

# run_mutant NAME TESTS [FILE FROM TO]
run_mutant() {
    name=$1
    copy=$scratch/$name
    mkdir -p "$copy"
    cp -r rtl tb "$copy/"
    if [ -n "$3" ]; then
        before=$(cksum < "$copy/rtl/$3")
        sed -i "s/$4/$5/" "$copy/rtl/$3"
        if [ "$(cksum < "$copy/rtl/$3")" = "$before" ]; then
            echo "not planted: $name" > "$copy/verdict"
            return
        fi
    fi
    python3 - "$design" "$copy/design.json" "$copy" "$2" "$level" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
copy, tests, level = sys.argv[3], sys.argv[4], sys.argv[5]

def moved(path):
    if path.startswith(("rtl/", "tb/")) or path in ("rtl", "tb"):
        return f"{copy}/{path}"
    return path

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
design["bench"]["plusargs"] = [f"+test={tests}"]
json.dump(design, open(sys.argv[2], "w"), indent=2)
PY
    if [ "$level" != etu ]; then
        python3 scripts/level_top.py "$copy/rtl/etu.v" "$copy/rtl/$level.v" --module etu --level "$level" \
          $(sed -n "s/^LEVEL_PARAMETERS_$level = /--parameter /p" flow/flow.mk)
        sed -i "s|\"build/$level/rtl/$level.v\"|\"$copy/rtl/$level.v\"|" "$copy/design.json"
        grep -q "\"$copy/rtl/$level.v\"" "$copy/design.json" || { echo "no level top in $copy/design.json" > "$copy/verdict"; return; }
    fi
    signoff run "$config" -j 1 --only bench -D design_file="$copy/design.json" --out "$copy/signoff" > "$copy/run.log" 2>&1
    verdict=$(grep -m1 -E '^(PASS|FAIL) +bench' "$copy/run.log")
    case "$name:$verdict" in
        unmutated:PASS*) echo "passes: unmutated" ;;
        unmutated:*) echo "fails: the unmutated copy ($verdict)" ;;
        *:FAIL*) echo "caught: $name: $(grep -h -m1 'BENCH FAIL' "$copy"/signoff/bench/*.log | sed 's/^ *//' | cut -c1-140)" ;;
        *:PASS*) echo "survived: $name" ;;
        *) echo "no verdict: $name" ;;
    esac > "$copy/verdict"
}

# The list: name | tests | file | from | to, one mutant a line. The unmutated copy runs first, in
# the same batches of at most JOBS runs, and the loop's own shell waits for its last batch.
all_tests=$(grep -v -e '^#' -e '^ *$' "$mutants" | cut -d'|' -f2 | tr -d ' ' | tr ',' '\n' | sort -u | paste -sd, -)
trim() {
    printf '%s\n' "$1" | sed 's/^ *//; s/ *$//'
}
{
    printf 'unmutated | %s | | |\n' "$all_tests"
    grep -v -e '^#' -e '^ *$' "$mutants"
} | {
    count=0
    while IFS='|' read -r name tests file from to; do
        run_mutant "$(trim "$name")" "$(trim "$tests")" "$(trim "$file")" "$(trim "$from")" "$(trim "$to")" &
        count=$((count + 1))
        if [ $((count % jobs)) -eq 0 ]; then
            wait
        fi
    done
    wait
}
status=0
for verdict in "$scratch"/*/verdict; do
    cat "$verdict"
    grep -q -E '^(passes|caught):' "$verdict" || status=1
done
expected=$(($(grep -v -e '^#' -e '^ *$' "$mutants" | wc -l) + 1))
found=$(ls "$scratch"/*/verdict 2>/dev/null | wc -l)
[ "$found" -eq "$expected" ] || { echo "only $found of $expected verdicts"; status=1; }
exit $status
