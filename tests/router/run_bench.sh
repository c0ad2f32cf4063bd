#!/usr/bin/env bash
# usage: run_bench.sh BUILD THREADS
# Builds the router bench for every queue depth and runs it for each seed.
set -u
build=$1
threads=$2
here=$(dirname "$0")
verilator=${VERILATOR:-verilator}
rtl="rtl/etu_router.v rtl/etu_router_arbiter.v rtl/etu_router_group.v"

command -v "$verilator" >/dev/null || { echo "$verilator not found"; exit 1; }
mkdir -p "$build"
status=0

for depth in 1 2 3; do
  object=$build/depth$depth
  if ! "$verilator" --binary --timing --assert -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET \
      -j "$threads" --top-module tb_router -GDEPTH=$depth -Mdir "$object" \
      "$here/tb_router.sv" $rtl >"$build/build_depth$depth.log" 2>&1; then
    echo "depth $depth: build failed, see $build/build_depth$depth.log"
    status=1
    continue
  fi
  for seed in 1 2 3; do
    log=$build/depth${depth}_seed$seed.log
    timeout 120 "$object/Vtb_router" +seed=$seed >"$log" 2>&1
    "$here/check_bench.sh" "$log" "$here/known_misses.txt" || status=1
  done
done
exit $status
