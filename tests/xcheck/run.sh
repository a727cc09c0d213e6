#!/usr/bin/env bash
# Four-state check of inari_trg on the RTL or on the synthesized netlists
# Usage: run.sh rtl [RTL folder] | run.sh netlist [TOP netlist] [TILE netlist]
# Without netlists, 1_synth.v of TOP_BUILD and TILE_BUILD (build/inari_trg and
# build/trg_tile by default) is taken.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${XCHECK_BUILD:-$root/build/checks/xcheck}
mkdir -p "$build"
build=$(cd "$build" && pwd)
kind=${1:-rtl}
limit=${XCHECK_TIMEOUT:-300}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
files=$build/$kind.f
log=$build/$kind.log
: > "$files"

case "$kind" in
  rtl)
    rtl=$(cd "${2:-$root/rtl}" && pwd)
    sources=("$rtl"/*.sv)
    netlist=0
    ;;
  netlist)
    sources=("${2:-${TOP_BUILD:-$root/build/inari_trg}/1_synth.v}" "${3:-${TILE_BUILD:-$root/build/trg_tile}/1_synth.v}")
    netlist=1
    ;;
  *)
    echo "xcheck: unknown kind $kind"
    exit 1
    ;;
esac

for file in "${sources[@]}" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -s "$file" ]; then
    echo "xcheck: missing $file"
    exit 1
  fi
  realpath "$file" >> "$files"
done
echo "-v $cells/sg13g2_stdcell.v" >> "$files"
echo "-v $cells/sg13g2_udp.v" >> "$files"

# Spare flops have no clock and stay unknown. Their outputs are open, and the
# bench judges the ports only, so they are named here and not checked.
if [ "$kind" = netlist ]; then
  for source in "${sources[@]}"; do
    list=$(dirname "$source")/spare_cells.txt
    [ -s "$list" ] || continue
    spares=$(awk '!/^#/ && $2 == "sg13g2_sdfrbpq_1" && $1 ~ /^spare_/ { print $1 }' "$list")
    echo "xcheck $kind: $(echo "$spares" | grep -c .) spare flops of $source expected unknown, from $list:"
    echo "$spares" | paste -sd ' ' | fmt -w 100 | sed 's/^/  /'
  done
fi

start=$SECONDS
timeout "$limit" make -s -C "$root" -f tools/checks.mk xcheck-sim FILES="$files" LOG="$log" NETLIST=$netlist SEED=${XCHECK_SEED:-1}
status=$?
echo "xcheck $kind: simulator exit $status after $((SECONDS - start)) s, log $log"
grep '^xcheck_tb:' "$log" 2>/dev/null | head -n 30
if [ "$status" -ne 0 ]; then
  [ "$status" -eq 124 ] && echo "xcheck $kind: time-out after $limit s"
  tail -n 20 "$log" 2>/dev/null | grep -v '^xcheck_tb:'
  echo "xcheck $kind: FAIL"
  exit 1
fi
if ! grep -q '^xcheck_tb: PASS$' "$log" || grep -q '^xcheck_tb: FAIL' "$log"; then
  echo "xcheck $kind: FAIL"
  exit 1
fi
echo "xcheck $kind: PASS"
