#!/usr/bin/env bash
# Trigger latency of the top-level testbench's latency run on netlists
# Usage: netlist_latency.sh [final|synth|STAGE]  (stage of both levels' netlists,
#        final by default), or netlist_latency.sh TOP.v TILE.v
# The netlists are taken from TOP_BUILD and TILE_BUILD (build/inari_trg and
# build/trg_tile by default), the bench from LATENCY_BENCH (tb/ by default,
# with LATENCY_PLUSARGS, +revision=00000104 by default).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${LATENCY_BUILD:-$root/build/checks/latency}
limit_cycles=48
limit_seconds=${LATENCY_TIMEOUT:-1800}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

if [ $# -ge 2 ]; then
  top=$1
  tile=$2
  name=custom
else
  stage=${1:-final}
  case "$stage" in
    final) file=6_final.v ;;
    synth) file=1_synth.v ;;
    *) file=$stage.v ;;
  esac
  top=${TOP_BUILD:-$root/build/inari_trg}/$file
  tile=${TILE_BUILD:-$root/build/trg_tile}/$file
  name=$stage
fi

mkdir -p "$build"
build=$(cd "$build" && pwd)
bench=$(cd "${LATENCY_BENCH:-$root/tb}" 2>/dev/null && pwd) || { echo "latency: no bench folder ${LATENCY_BENCH:-}"; echo "latency: FAIL"; exit 1; }
files=$build/$name.f
log=$build/$name.log
: > "$files"
for file in "$top" "$tile" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -s "$file" ]; then
    echo "latency: missing $file"
    echo "latency $name: FAIL"
    exit 1
  fi
  realpath "$file" >> "$files"
done
echo "-v $cells/sg13g2_stdcell.v" >> "$files"
echo "-v $cells/sg13g2_udp.v" >> "$files"
echo "latency $name: top $top, tile $tile, bench $bench ${LATENCY_PLUSARGS-+revision=00000104}"

start=$SECONDS
timeout "$limit_seconds" make -s -C "$root" -f tools/checks.mk latency-sim FILES="$files" LOG="$log" NETLIST=1 \
  BENCH_DIR="$bench" BENCH_PLUSARGS="${LATENCY_PLUSARGS-+revision=00000104}"
status=$?
echo "latency $name: simulator exit $status after $((SECONDS - start)) s, log $log"
grep -E '^(FIGURE|BENCH|note channel)' "$log" 2>/dev/null
if [ "$status" -ne 0 ]; then
  [ "$status" -eq 124 ] && echo "latency $name: time-out after $limit_seconds s"
  tail -n 20 "$log" 2>/dev/null
  echo "latency $name: FAIL"
  exit 1
fi

figure=$(sed -n 's/^FIGURE trigger_latency \([0-9][0-9]*\)$/\1/p' "$log" | tail -n 1)
worst=$(sed -n 's/^note channel [0-3]: .*, latency \([0-9][0-9]*\)$/\1/p' "$log" | sort -n | tail -n 1)
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ -n "$worst" ] && [ "$worst" -gt "$limit_cycles" ]; then
  echo "latency $name: FAIL, a channel took $worst cycles against at most $limit_cycles"
  exit 1
fi
if grep -q 'BENCH FAIL' "$log" || [ "$last" != "BENCH PASS" ]; then
  echo "latency $name: FAIL, the bench did not pass"
  exit 1
fi
if [ -z "$figure" ]; then
  echo "latency $name: FAIL, no trigger latency figure"
  exit 1
fi
if [ "$figure" -gt "$limit_cycles" ]; then
  echo "latency $name: FAIL, $figure cycles against at most $limit_cycles"
  exit 1
fi
echo "latency $name: PASS, $figure cycles against at most $limit_cycles"
