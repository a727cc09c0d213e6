#!/usr/bin/env bash
# Flat timing of inari_trg across the tile boundary, both modes at the slow
# and fast corners
# Usage: flat_timing.sh [TOP_STAGE [TILE_STAGE]]  (final by default)
# A final stage takes 6_final.v with the flow's extraction at each corner
# (6_final.CORNER.spef), and the port budgets count from the reference pins
# that the top's own timing chose (6_final.MODE.reference.txt). Any other stage (4_2_cts, say) takes a
# netlist and placement-estimated parasitics written from that stage's DEF.
# The top's files come from TOP_BUILD and the tile's from TILE_BUILD
# (build/inari_trg and build/trg_tile by default).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${FLAT_BUILD:-$root/build/checks/timing}
limit=${FLAT_TIMEOUT:-1800}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
top_stage=${1:-final}
tile_stage=${2:-final}
corners="slow fast"
modes="func shift"
mkdir -p "$build"
build=$(cd "$build" && pwd)

fail() {
  echo "flat timing: $*"
  echo "flat timing: FAIL"
  exit 1
}

top_build=build/inari_trg
if [ -n "${TOP_BUILD:-}" ]; then
  top_build=$(cd "$TOP_BUILD" && pwd) || fail "no folder $TOP_BUILD"
fi
tile_build=build/trg_tile
if [ -n "${TILE_BUILD:-}" ]; then
  tile_build=$(cd "$TILE_BUILD" && pwd) || fail "no folder $TILE_BUILD"
fi
cd "$root"

# Netlist and per-corner parasitics of one level: sets netlist_LEVEL and spef_LEVEL_CORNER
level_views() {
  local level=$1 stage=$2 corner
  local dir=$tile_build
  [ "$level" = inari_trg ] && dir=$top_build
  if [ "$stage" = final ]; then
    eval "netlist_$level=$dir/6_final.v"
    for corner in $corners; do
      local spef=$dir/6_final.$corner.spef
      eval "spef_${level}_$corner=$spef"
    done
  else
    local def=$dir/$stage.def
    [ -s "$def" ] || fail "missing $def"
    local out=$build/$(basename "$dir")_$stage
    if [ ! "$out.spef" -nt "$def" ]; then
      local tile_dir=""
      [ "$level" = inari_trg ] && tile_dir=$tile_build
      DEF=$def OUT=$out PLATFORM_DIR=$platform TILE_DIR=$tile_dir \
        openroad -no_init -no_splash -exit -threads 2 scripts/estimate_parasitics.tcl > "$out.log" 2>&1 \
        || { tail -n 20 "$out.log"; fail "could not estimate the parasitics of $def"; }
    fi
    eval "netlist_$level=$out.v"
    for corner in $corners; do
      eval "spef_${level}_$corner=$out.spef"
    done
  fi
}

level_views inari_trg "$top_stage"
level_views trg_tile "$tile_stage"
for file in "$netlist_inari_trg" "$netlist_trg_tile" "$spef_inari_trg_slow" "$spef_inari_trg_fast" \
            "$spef_trg_tile_slow" "$spef_trg_tile_fast"; do
  [ -s "$file" ] || fail "missing $file"
done
echo "flat timing: top $netlist_inari_trg, tile $netlist_trg_tile"

# One session per mode and corner, two at a time
run() {
  local mode=$1 corner=$2
  local report=$build/${mode}_$corner
  local top_spef tile_spef
  eval "top_spef=\$spef_inari_trg_$corner"
  eval "tile_spef=\$spef_trg_tile_$corner"
  echo "flat timing: $mode $corner, parasitics $top_spef and $tile_spef"
  local reference=""
  if [ "$top_stage" = final ]; then
    reference=$top_build/6_final.$mode.reference.txt
    [ -s "$reference" ] || { echo "flat timing: missing $reference"; echo 1 > "$report.status"; return; }
  fi
  rm -f "$report.summary.txt"
  REFERENCE=$reference MODE=$mode CORNER=$corner PLATFORM_DIR=$platform REPORT=$report CLOCK_TREE=1 \
    TOP_NETLIST=$netlist_inari_trg TILE_NETLIST=$netlist_trg_tile TOP_SPEF=$top_spef TILE_SPEF=$tile_spef \
    timeout "$limit" sta -no_init -no_splash -exit -threads 2 scripts/flat_timing.tcl > "$report.log" 2>&1
  echo $? > "$report.status"
}

for mode in $modes; do
  for corner in $corners; do
    run "$mode" "$corner" &
  done
  wait
done

# Summary
missed=0
printf '%-6s %-5s %9s %10s %9s %10s %14s %13s\n' mode corner setup_wns setup_tns hold_wns hold_tns \
  boundary_setup boundary_hold
for mode in $modes; do
  for corner in $corners; do
    report=$build/${mode}_$corner
    status=$(cat "$report.status" 2>/dev/null || echo missing)
    if [ "$status" != 0 ] || [ ! -s "$report.summary.txt" ]; then
      [ "$status" = 124 ] && echo "flat timing: $mode $corner timed out after $limit s"
      echo "flat timing: $mode $corner ended with status $status"
      grep -E '^Error' "$report.log" | head -n 5
      missed=$((missed + 1))
      continue
    fi
    value() { sed -n "s/^$1 //p" "$report.summary.txt"; }
    printf '%-6s %-5s %9s %10s %9s %10s %14s %13s\n' "$mode" "$corner" "$(value setup_wns_ns)" \
      "$(value setup_tns_ns)" "$(value hold_wns_ns)" "$(value hold_tns_ns)" \
      "$(value boundary_setup_wns_ns)" "$(value boundary_hold_wns_ns)"
    for key in setup_wns_ns hold_wns_ns boundary_setup_wns_ns boundary_hold_wns_ns; do
      figure=$(value $key)
      case "$figure" in
        none) ;;
        -*) echo "flat timing: $mode $corner $key $figure"; missed=$((missed + 1)) ;;
        [0-9]*) ;;
        *) echo "flat timing: $mode $corner $key unreadable"; missed=$((missed + 1)) ;;
      esac
    done
  done
done
[ "$missed" -eq 0 ] || fail "$missed misses"
echo "flat timing: PASS"
