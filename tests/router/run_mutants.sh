#!/usr/bin/env bash
# usage: run_mutants.sh BUILD
# Each mutant breaks one rule of the router. The bench must fail on every
# one of them.
set -u
build=$1
here=$(dirname "$0")

[ -n "${SIM_RUN:-}" ] || { echo "no simulator command line: run the mutants through make"; exit 1; }
mkdir -p "$build"
survivors=0

# name # file # text # replacement
mutants=(
  "no_grant_mask#etu_router_arbiter.v#wire [31:0] waiting = source_valid & ~grant;#wire [31:0] waiting = source_valid;"
  "plain_round_robin#etu_router_arbiter.v#waiting & credit_ok & (member | ~round_busy)#waiting & credit_ok"
  "spend_wins#etu_router_arbiter.v#count <= count + {1'b0, credit_return[d]} - {1'b0, spend[d]};#count <= spend[d] ? count - 2'd1 : count + {1'b0, credit_return[d]};"
  "no_credit_check#etu_router_arbiter.v#assign has_credit[d] = |count;#assign has_credit[d] = 1'b1;"
  "member_kept#etu_router_arbiter.v#(member | joining) & ~grant_next;#(member | joining);"
  "group_dropped#etu_router_group.v#valid <= |grant;#valid <= |grant[SOURCES-1:1];"
  "wrong_source#etu_router_group.v#number = FIRST_SOURCE[4:0] + index[4:0];#number = FIRST_SOURCE[4:0];"
  "no_round_close#etu_router_arbiter.v#assign round_next[d] = |(member_next & hit_by_dest[32*d +: 32]);#assign round_next[d] = |((member_next | waiting) & hit_by_dest[32*d +: 32]);"
)

for entry in "${mutants[@]}"; do
  IFS='#' read -r name file text replacement <<<"$entry"
  folder=$build/$name
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp rtl/etu_router.v rtl/etu_router_arbiter.v rtl/etu_router_group.v "$folder/rtl/"
  if ! grep -q -F -- "$text" "$folder/rtl/$file"; then
    echo "$name: FAIL (text not found in $file)"
    survivors=$((survivors + 1))
    continue
  fi
  TEXT=$text REPLACEMENT=$replacement perl -0pi -e 's/\Q$ENV{TEXT}\E/$ENV{REPLACEMENT}/' "$folder/rtl/$file"

  options="${SIM_TOP}tb_router ${SIM_PARAMETER}DEPTH=2 $here/tb_router.sv $folder/rtl/*.v"
  if ! $SIM_CHECK $options >"$folder/build.log" 2>&1; then
    echo "$name: FAIL (build, see $folder/build.log)"
    survivors=$((survivors + 1))
    continue
  fi
  # The bench must kill each mutant without the help of the RTL assertions.
  verdict=""
  for mode in bench assertions; do
    extra=""
    [ $mode = bench ] && extra=$SIM_NO_ASSERT
    timeout 120 $SIM_RUN $extra $options +seed=1 >"$folder/$mode.log" 2>&1
    if "$here/check_bench.sh" "$folder/$mode.log" "$here/known_misses.txt" >/dev/null 2>&1; then
      verdict="$verdict, $mode: SURVIVED"
      [ $mode = bench ] && survivors=$((survivors + 1))
    else
      first=$(grep -m1 -E "error at|$SIM_ERRORS" "$folder/$mode.log" | sed "s/^ *//; s/ in tb_router.*//; s|$folder/rtl/||")
      verdict="$verdict, $mode: killed ($first)"
    fi
  done
  echo "$name:${verdict#,}"
done

echo "${#mutants[@]} mutants, $survivors survived or could not run"
[ $survivors -eq 0 ]
