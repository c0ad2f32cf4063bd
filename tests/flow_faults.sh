#!/bin/sh
build=${BUILD:-build}
place=$build/place
scratch=$build/faults
status=0
rm -rf "$scratch"

# Make must not remake the checkpoint that a case starts from.
run_case() {
    name=$1
    start=$2
    sign=$3
    shift 3
    if make -o "$start" "$@" BUILD="$build" PLACE_DIR="$scratch/$name" STAMP="$scratch/$name/stamps" > "$scratch/$name.log" 2>&1; then
        echo "missed: $name"
        status=1
    else
        echo "caught: $name: $(cat "$scratch/$name"/*.log 2>/dev/null | grep -v '^SDC_FILE' | grep -i -m1 "$sign")"
    fi
}

for name in unmatched unconstrained overlap small_core supply; do
    mkdir -p "$scratch/$name"
done
cp "$place/5_global_place.odb" "$scratch/unmatched/"
cp "$place/5_global_place.odb" "$scratch/unconstrained/"
INPUT_DB="$place/3_pdn.odb" OUTPUT_DB="$scratch/supply/3_pdn.odb" $PNR_RUN tests/cases/open_supply.tcl > "$scratch/supply_prepare.log" 2>&1 || status=1

run_case unmatched "$scratch/unmatched/5_global_place.odb" "not found" detail_place FUNC_SDC=tests/cases/unmatched.sdc
run_case unconstrained "$scratch/unconstrained/5_global_place.odb" "unconstrained endpoints" detail_place FUNC_SDC=tests/cases/unconstrained.sdc
run_case overlap "$build/synth/synth.v" "^Error" floorplan EXTRA_SETTINGS=tests/cases/overlapping_macros.tcl
run_case small_core "$build/synth/synth.v" "the bands need" floorplan EXTRA_SETTINGS=tests/cases/small_core.tcl
run_case supply "$scratch/supply/3_pdn.odb" "open supply" scan

exit $status
