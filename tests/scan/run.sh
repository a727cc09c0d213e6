#!/usr/bin/env bash
# Scan shift simulation through every chain of a stitched level
# Usage: run.sh trg_tile|inari_trg [NETLIST [TILE NETLIST]]
# Without a netlist the level's final netlist is taken, or else a netlist
# written from its latest stitched layout stage.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:-trg_tile}
build=${SCAN_BUILD:-$root/build/checks/scan}
limit=${SCAN_TIMEOUT:-900}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Netlist of a level: final, or written from the latest stitched stage
stitched_netlist() {
  local name=$1
  local dir=$root/build/$name
  if [ -s "$dir/6_final.v" ]; then
    echo "$dir/6_final.v"
    return 0
  fi
  local stage
  for stage in 5_3_eco 5_2_route 5_1_groute 4_2_cts 4_1_stitch; do
    if [ -s "$dir/$stage.def" ]; then
      local out=$build/${name}_$stage.v
      if [ ! "$out" -nt "$dir/$stage.def" ]; then
        local lefs="read_lef $platform/lef/sg13g2_tech.lef; read_lef $platform/lef/sg13g2_stdcell.lef"
        lefs="$lefs; read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
        [ "$name" = inari_trg ] && lefs="$lefs; read_lef $root/build/trg_tile/trg_tile.lef"
        echo "$lefs; read_def $dir/$stage.def; write_verilog $out" > "$build/${name}_write.tcl"
        openroad -no_init -no_splash -exit "$build/${name}_write.tcl" > "$build/${name}_write.log" 2>&1 \
          || { echo "scan: could not write a netlist from $dir/$stage.def" >&2; return 1; }
      fi
      echo "$out"
      return 0
    fi
  done
  echo "scan: no stitched stage in $dir" >&2
  return 1
}

scan_flops() {
  grep -cE '^\s*sg13g2_sdf[a-z0-9_]*\s' "$1"
}

case "$level" in
  trg_tile)
    netlist=${2:-$(stitched_netlist trg_tile)} || { echo "scan $level: FAIL"; exit 1; }
    sources=("$netlist")
    define=""
    expected=$(scan_flops "$netlist")
    ;;
  inari_trg)
    netlist=${2:-$(stitched_netlist inari_trg)} || { echo "scan $level: FAIL"; exit 1; }
    tile=${3:-$(stitched_netlist trg_tile)} || { echo "scan $level: FAIL"; exit 1; }
    sources=("$netlist" "$tile" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    define="+define+SCAN_TOP"
    expected=$(( $(scan_flops "$netlist") + 4 * $(scan_flops "$tile") ))
    ;;
  *)
    echo "scan: unknown level $level"
    exit 1
    ;;
esac

files=$build/$level.f
log=$build/$level.log
: > "$files"
for file in "${sources[@]}"; do
  if [ ! -s "$file" ]; then
    echo "scan $level: missing $file"
    echo "scan $level: FAIL"
    exit 1
  fi
  realpath "$file" >> "$files"
done
[ -n "$define" ] && echo "$define" >> "$files"
echo "-v $cells/sg13g2_stdcell.v" >> "$files"
echo "-v $cells/sg13g2_udp.v" >> "$files"
echo "scan $level: ${sources[*]:0:2}"
echo "scan $level: $expected scan flops in the netlist"

start=$SECONDS
timeout "$limit" make -s -C "$root" -f tools/checks.mk scan-sim FILES="$files" LOG="$log" NETLIST=1
status=$?
echo "scan $level: simulator exit $status after $((SECONDS - start)) s, log $log"
grep '^scan_tb:' "$log" 2>/dev/null | head -n 40
if [ "$status" -ne 0 ]; then
  [ "$status" -eq 124 ] && echo "scan $level: time-out after $limit s"
  tail -n 20 "$log" 2>/dev/null | grep -v '^scan_tb:'
  echo "scan $level: FAIL"
  exit 1
fi
total=$(sed -n 's/^scan_tb: [0-9]* chains, \([0-9]*\) flops in all.*/\1/p' "$log")
if ! grep -q '^scan_tb: PASS$' "$log" || grep -q '^scan_tb: FAIL' "$log"; then
  echo "scan $level: FAIL"
  exit 1
fi
if [ "$total" != "$expected" ]; then
  echo "scan $level: FAIL, the chains hold $total flops and the netlist $expected"
  exit 1
fi
echo "scan $level: PASS, every scan flop on a chain"
