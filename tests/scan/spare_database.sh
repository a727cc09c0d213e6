#!/usr/bin/env bash
# Scan check of a level's routed database with its spare flops off the chains
# Usage: PNR_TOOL=ROUTER spare_database.sh trg_tile|inari_trg
# The tile comes from TILE_BUILD (build/trg_tile_spare by default) and the top
# from TOP_BUILD (build/inari_trg_spare), each with its spare_cells.txt unless
# SPARE_CELLS names another list. The top is checked with the tile views of
# TILE_BUILD, after the tile itself.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:?usage: spare_database.sh trg_tile|inari_trg}
router=${PNR_TOOL:?PNR_TOOL must name the router}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
threads=${THREADS:-4}
build=${SCAN_BUILD:-$root/build/checks/spare_scan}
mkdir -p "$build"
build=$(cd "$build" && pwd)

fail() {
  echo "spare scan database $level: $*"
  echo "spare scan database $level: FAIL"
  exit 1
}

tile_build=$(cd "${TILE_BUILD:-$root/build/trg_tile_spare}" 2>/dev/null && pwd) \
  || fail "no folder ${TILE_BUILD:-$root/build/trg_tile_spare}"
case "$level" in
  trg_tile) dir=$tile_build ;;
  inari_trg)
    dir=$(cd "${TOP_BUILD:-$root/build/inari_trg_spare}" 2>/dev/null && pwd) \
      || fail "no folder ${TOP_BUILD:-$root/build/inari_trg_spare}"
    ;;
  *) fail "unknown level" ;;
esac
database=$dir/6_final.odb
spares=${SPARE_CELLS:-$dir/spare_cells.txt}
[ -s "$database" ] || fail "no $database"
[ -s "$spares" ] || fail "no spare list $spares"
echo "spare scan database $level: $database, spares from $spares"

# The tile first, since the top's chains run through its chains
if [ "$level" = inari_trg ]; then
  TILE_BUILD=$tile_build SPARE_CELLS= SCAN_BUILD=$build bash "$0" trg_tile > "$build/trg_tile.spare.out" 2>&1
  status=$?
  grep -E '^(chain [0-9]+:|spare flops off the chains:|flip-flops:|spare scan database)' "$build/trg_tile.spare.out" \
    | sed 's/^/tile: /'
  [ "$status" -eq 0 ] || fail "the tile of $tile_build did not pass, log $build/trg_tile.spare.out"
fi

log=$build/$level.spare.log
mkdir -p "$build/$level"
cd "$root"
LEVEL=$level BUILD_DIR=$build/$level PLATFORM_DIR=$platform TILE_BUILD=$tile_build \
  SPARE_CHECK_DB=$database SPARE_CELLS=$spares \
  "$router" -no_init -no_splash -exit -threads "$threads" tests/scan/spare_check.tcl > "$log" 2>&1
status=$?
awk '/^[^ ]/ { spares = /^spare flops off the chains:/ }
  /^(read .*trg_tile|chain [0-9]+:|scan check:|flip-flops:|sequential cells:|clock gates:|not shifted:|spare flops)/ || spares' "$log" \
  | sed 's/ generated-by: .*//' | head -n 120
if [ "$status" -ne 0 ] || ! grep -q '^scan check: pass$' "$log"; then
  fail "router exit $status, log $log"
fi
spare_count=$(sed -n 's/^spare flops off the chains: //p' "$log")

# Chain lengths at the top with the tile's chains
if [ "$level" = inari_trg ]; then
  declare -A tile_chain
  while read -r index length; do
    tile_chain[$index]=$length
  done < <(sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops to .*/\1 \2/p' "$build/trg_tile.spare.out")
  total=0
  while read -r chain top first second; do
    length=$((top + tile_chain[${first##*/}] + tile_chain[${second##*/}]))
    total=$((total + length))
    echo "chain $chain: $length flops ($top top, tiles $first $second)"
  done < <(sed -n 's/^scan check: chain \([0-9]*\) has \([0-9]*\) top flops, .*, tiles \([^ ]*\) \([^ ]*\), ends on .*/\1 \2 \3 \4/p' "$log")
  echo "chains: $total flops in all"
fi
echo "spare scan database $level: PASS, $spare_count spare flops off the chains by name, log $log"
