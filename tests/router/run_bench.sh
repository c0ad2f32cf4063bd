#!/usr/bin/env bash
# usage: run_bench.sh BUILD
# Builds the router bench for every queue depth and runs it for each seed, with the simulator lines from make.
set -u
build=$1
here=$(dirname "$0")
rtl="rtl/etu_router.v rtl/etu_router_arbiter.v rtl/etu_router_group.v"

[ -n "${SIM_RUN:-}" ] || { echo "no simulator command line: run the bench through make"; exit 1; }
mkdir -p "$build"
status=0

for depth in 1 2 3; do
  options="${SIM_TOP}tb_router ${SIM_PARAMETER}DEPTH=$depth $here/tb_router.sv $rtl"
  if ! $SIM_CHECK $options >"$build/build_depth$depth.log" 2>&1; then
    echo "depth $depth: build failed, see $build/build_depth$depth.log"
    status=1
    continue
  fi
  for seed in 1 2 3; do
    log=$build/depth${depth}_seed$seed.log
    timeout 120 $SIM_RUN $options +seed=$seed >"$log" 2>&1
    "$here/check_bench.sh" "$log" "$here/known_misses.txt" || status=1
  done
done
exit $status
