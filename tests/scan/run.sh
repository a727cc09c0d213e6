#!/usr/bin/env bash
# Scan shift simulation through every chain of a stitched level
# Usage: run.sh trg_tile|inari_trg [NETLIST [TILE NETLIST]]
# Without a netlist the level's final netlist is taken, or else a netlist
# written from its latest stitched layout stage. The build folders are
# TOP_BUILD and TILE_BUILD (build/inari_trg and build/trg_tile by default).
# Spare flops that the spare_cells.txt beside a netlist lists are off the
# chains and are not counted.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:-trg_tile}
build=${SCAN_BUILD:-$root/build/checks/scan}
limit=${SCAN_TIMEOUT:-900}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
top_build=${TOP_BUILD:-$root/build/inari_trg}
tile_build=${TILE_BUILD:-$root/build/trg_tile}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Netlist of a level: final, or written from the latest stitched stage
stitched_netlist() {
  local name=$1
  local dir=$tile_build
  [ "$name" = inari_trg ] && dir=$top_build
  if [ -s "$dir/6_final.v" ]; then
    echo "$dir/6_final.v"
    return 0
  fi
  local stage
  for stage in 5_3_eco 5_2_route 5_1_groute 4_2_cts 4_1_stitch; do
    if [ -s "$dir/$stage.def" ]; then
      # Named after the folder, so that two top folders never share a netlist
      local base
      base=$(basename "$dir")
      local out=$build/${base}_$stage.v
      if [ ! "$out" -nt "$dir/$stage.def" ]; then
        local lefs="read_lef $platform/lef/sg13g2_tech.lef; read_lef $platform/lef/sg13g2_stdcell.lef"
        lefs="$lefs; read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
        [ "$name" = inari_trg ] && lefs="$lefs; read_lef $tile_build/trg_tile.lef"
        echo "$lefs; read_def $dir/$stage.def; write_verilog $out" > "$build/${base}_write.tcl"
        openroad -no_init -no_splash -exit "$build/${base}_write.tcl" > "$build/${base}_write.log" 2>&1 \
          || { echo "scan: could not write a netlist from $dir/$stage.def" >&2; return 1; }
      fi
      echo "$out"
      return 0
    fi
  done
  echo "scan: no stitched stage in $dir" >&2
  return 1
}

# Sequential cells of the library: name, kind (flop, latch, gate) and the
# clock gate's output pin
library=$build/sequential_cells.txt
awk '
  /^[ \t]*cell[ \t]*\(/ { cell = $0; sub(/^[^(]*\([ \t"]*/, "", cell); sub(/[ \t"]*\).*$/, "", cell) }
  /^[ \t]*pin[ \t]*\(/ { pin = $0; sub(/^[^(]*\([ \t"]*/, "", pin); sub(/[ \t"]*\).*$/, "", pin) }
  /^[ \t]*ff[ \t]*\(/ && kind[cell] == "" { kind[cell] = "flop" }
  /^[ \t]*latch[ \t]*\(/ && kind[cell] == "" { kind[cell] = "latch" }
  /clock_gating_integrated_cell[ \t]*:/ { kind[cell] = "gate" }
  /clock_gate_out_pin[ \t]*:[ \t]*"?true/ { out[cell] = pin }
  END { for (c in kind) if (kind[c] != "") print c, kind[c], (c in out ? out[c] : "-") }
' "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" > "$library"

# Instances of the library's sequential cells in a netlist: cell, kind, name
sequential_cells() {
  awk 'NR == FNR { kind[$1] = $2; next } ($1 in kind) { print $1, kind[$1], $2 }' "$library" "$1"
}

count_kind() {
  sequential_cells "$1" | awk -v kind="$2" '$2 == kind' | wc -l
}

# Spare flops of a netlist from the spare_cells.txt beside it: the names of
# the list's flops that the netlist holds as flops. A listed flop that the
# netlist lacks fails the run.
spare_flops() {
  local list
  list=$(dirname "$1")/spare_cells.txt
  [ -s "$list" ] || return 0
  awk '!/^#/ && $2 == "sg13g2_sdfrbpq_1" && $1 ~ /^spare_/ { print $1 }' "$list" > "$build/spare_listed.txt"
  sequential_cells "$1" | awk 'NR == FNR { listed[$1] = 1; next }
    $2 == "flop" { name = $3; sub(/^\\/, "", name); if (name in listed) { print name; found[name] = 1 } }
    END { for (name in listed) if (!(name in found)) { print "missing " name; exit 1 } }' "$build/spare_listed.txt" -
}

show_spares() {
  local count
  count=$(echo "$2" | grep -c .)
  [ "$count" -gt 0 ] || return 0
  echo "scan $level: $count spare flops of $1 off the chains:"
  echo "$2" | paste -sd ' ' | fmt -w 100 | sed 's/^/  /'
}

# Clock gate outputs as hierarchical references under dut, prefix $2
gate_references() {
  sequential_cells "$1" | awk -v prefix="$2" 'NR == FNR { out[$1] = $3; next }
    $2 == "gate" { name = $3; sub(/^\\/, "", name); print prefix "\\" name " ." out[$1] }' "$library" -
}

case "$level" in
  trg_tile)
    netlist=${2:-$(stitched_netlist trg_tile)} || { echo "scan $level: FAIL"; exit 1; }
    sources=("$netlist")
    define=""
    spares=$(spare_flops "$netlist") || { echo "scan $level: listed spare ${spares##*missing }, not in $netlist"; echo "scan $level: FAIL"; exit 1; }
    spare_count=$(echo "$spares" | grep -c .)
    expected=$(( $(count_kind "$netlist" flop) - spare_count ))
    latches=$(count_kind "$netlist" latch)
    gates=$(gate_references "$netlist" "")
    tile_spares=""
    ;;
  inari_trg)
    netlist=${2:-$(stitched_netlist inari_trg)} || { echo "scan $level: FAIL"; exit 1; }
    tile=${3:-$(stitched_netlist trg_tile)} || { echo "scan $level: FAIL"; exit 1; }
    sources=("$netlist" "$tile" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    define="+define+SCAN_TOP"
    tiles=$(awk '$1 == "trg_tile" { print $2 }' "$netlist")
    tile_count=$(echo "$tiles" | wc -w)
    spares=$(spare_flops "$netlist") || { echo "scan $level: listed spare ${spares##*missing }, not in $netlist"; echo "scan $level: FAIL"; exit 1; }
    tile_spares=$(spare_flops "$tile") || { echo "scan $level: listed spare ${tile_spares##*missing }, not in $tile"; echo "scan $level: FAIL"; exit 1; }
    spare_count=$(( $(echo "$spares" | grep -c .) + tile_count * $(echo "$tile_spares" | grep -c .) ))
    expected=$(( $(count_kind "$netlist" flop) + tile_count * $(count_kind "$tile" flop) - spare_count ))
    latches=$(( $(count_kind "$netlist" latch) + tile_count * $(count_kind "$tile" latch) ))
    gates=$(gate_references "$netlist" ""; for name in $tiles; do gate_references "$tile" "$name."; done)
    ;;
  *)
    echo "scan: unknown level $level"
    exit 1
    ;;
esac

files=$build/$level.f
log=$build/$level.log

# Clock gates for the testbench, each of whose outputs must follow the clock
# through the whole shift
mkdir -p "$build/$level"
gate_file=$build/$level/scan_gates.svh
gate_count=$(echo "$gates" | grep -c .)
{
  echo "localparam int GATES = $gate_count;"
  echo "wire [GATES-1:0] gate_clock;"
  index=0
  echo "$gates" | grep . | while read -r reference pin; do
    echo "assign gate_clock[$index] = dut.$reference $pin;"
    index=$((index + 1))
  done
  echo "localparam string GATE_NAMES [GATES] = '{"
  echo "$gates" | grep . | awk '{ gsub(/\\/, ""); printf "%s \"%s\"\n", (NR > 1 ? "," : " "), $1 }'
  echo "};"
} > "$gate_file"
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
if [ "$gate_count" -gt 0 ]; then
  echo "+define+SCAN_GATES" >> "$files"
  echo "+incdir+$build/$level" >> "$files"
fi
echo "-v $cells/sg13g2_stdcell.v" >> "$files"
echo "-v $cells/sg13g2_udp.v" >> "$files"
echo "scan $level: ${sources[*]:0:2}"
echo "scan $level: $expected flip-flops, $latches latches and $gate_count clock gates in the netlist"
[ "$spare_count" -gt 0 ] && echo "scan $level: $spare_count spare flops besides, off the chains"
show_spares "$level" "$spares"
[ "$level" = inari_trg ] && show_spares "each of the $tile_count tiles" "$tile_spares"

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
  echo "scan $level: FAIL, the chains hold $total flops and the netlist $expected flip-flops"
  exit 1
fi
if [ "$spare_count" -gt 0 ]; then
  echo "scan $level: PASS, every flip-flop but the $spare_count listed spares on a chain and every clock gate open in shift"
else
  echo "scan $level: PASS, every flip-flop on a chain and every clock gate open in shift"
fi
