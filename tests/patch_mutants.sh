#!/bin/sh
# Each mutant of the release 3.1 change, planted in a copy of the patched sources, must fail the bench's revision
# run. The unmutated copy must pass it.
level=${LEVEL:-etu}
config=signoff/$level.toml
sources=${SOURCE_DIR:?}
design=${DESIGN:?}
scratch=${SCRATCH:?}
jobs=${JOBS:-4}
status=0
rm -rf "$scratch"
mkdir -p "$scratch"

# run_mutant NAME FILE FROM TO
run_mutant() {
    name=$1
    copy=$scratch/$name
    mkdir -p "$copy"
    cp -r "$sources/rtl" "$sources/tb" "$copy/"
    if [ -n "$2" ]; then
        before=$(cksum < "$copy/rtl/$2")
        sed -i "s/$3/$4/" "$copy/rtl/$2"
        if [ "$(cksum < "$copy/rtl/$2")" = "$before" ]; then
            echo "not planted: $name"
            status=1
            return
        fi
    fi
    python3 - "$design" "$copy/design.json" "$sources" "$copy" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
old, new = sys.argv[3], sys.argv[4]
moved = lambda path: path.replace(old, new, 1)
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
design["bench"]["plusargs"] = ["+test=revision"]
json.dump(design, open(sys.argv[2], "w"), indent=2)
PY
    signoff run "$config" -j "$jobs" --only bench -D design_file="$copy/design.json" --out "$copy/signoff" > "$copy/run.log" 2>&1
    verdict=$(grep -m1 -E '^(PASS|FAIL) +bench' "$copy/run.log")
    case "$name:$verdict" in
        unmutated:PASS*) echo "passes: unmutated" ;;
        unmutated:*) echo "fails: the unmutated copy ($verdict)"; status=1 ;;
        *:FAIL*) echo "caught: $name: $(grep -m1 'BENCH FAIL' "$copy/run.log" | sed 's/^ *//' | cut -c1-140)" ;;
        *:PASS*) echo "survived: $name"; status=1 ;;
        *) echo "no verdict: $name"; status=1 ;;
    esac
}

run_mutant unmutated "" "" ""
run_mutant levels_from_flags etu_shutdown.v "8'd0, detect_sample, detect_flag" "8'd0, detect_flag, detect_flag"
run_mutant levels_unsampled etu_shutdown.v "8'd0, detect_sample, detect_flag" "8'd0, scd_in, detect_flag"
run_mutant levels_rotated etu_shutdown.v "8'd0, detect_sample, detect_flag" "8'd0, detect_sample[2:0], detect_sample[3], detect_flag"
run_mutant level_stuck etu_shutdown.v "8'd0, detect_sample, detect_flag" "8'd0, detect_sample[3:1], 1'b0, detect_flag"
run_mutant revision_old etu_host.v "32'h4554_5502" "32'h4554_5501"
run_mutant revision_bit0 etu_host.v "32'h4554_5502" "32'h4554_5503"
exit $status
