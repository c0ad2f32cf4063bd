#!/bin/sh
# Each case damages one input of a back-end stage, which must then fail. Needs the checkpoints of BUILD, and
# OFF_TRACK, the words with which the router says that wires left the tracks.
build=${BUILD:-build}
layout=$build/layout
scratch=$build/backend_faults
status=0
rm -rf "$scratch"

run_case() {
    name=$1
    start=$2
    sign=$3
    shift 3
    mkdir -p "$scratch/$name"
    cp "$start" "${start%.odb}.def" "$scratch/$name/"
    if make -o "$scratch/$name/$(basename "$start")" "$@" BUILD="$build" LAYOUT_DIR="$scratch/$name" STAMP="$scratch/$name/stamps" > "$scratch/$name.log" 2>&1; then
        echo "missed: $name"
        status=1
    elif line=$(cat "$scratch/$name"/*.log "$scratch/$name.log" 2>/dev/null | grep -v '^SDC_FILE' | grep -i -m1 "$sign"); then
        echo "caught: $name: $line"
    else
        echo "failed otherwise: $name (see $scratch/$name.log)"
        status=1
    fi
}

run_case unconstrained "$layout/7_cts.odb" "unconstrained endpoints" global_route FUNC_SDC=tests/cases/unconstrained.sdc
run_case crowded_route "$layout/7_cts.odb" "$OFF_TRACK" global_route EXTRA_SETTINGS=tests/cases/crowded_route.tcl
run_case route_margin "$layout/8_global_route.odb" "too far off" detail_route EXTRA_SETTINGS=tests/cases/route_margin.tcl
run_case no_memory_layout "$layout/10_eco.odb" "have no layout" gds CELL_GDS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

exit $status
