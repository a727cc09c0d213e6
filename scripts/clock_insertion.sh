#!/usr/bin/env bash
# Clock insertion and timing-view paths of a routed level, as make LEVEL-views runs them
# Usage: PNR_TOOL=ROUTER clock_insertion.sh trg_tile|inari_trg
# The database and views come from TOP_BUILD or TILE_BUILD (build/inari_trg
# and build/trg_tile by default), and the tables go to VIEWS_OUT/LEVEL
# (build/views by default).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?usage: clock_insertion.sh trg_tile|inari_trg}
router=${PNR_TOOL:?PNR_TOOL must name the router}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
threads=${THREADS:-4}
views=${VIEWS_OUT:-$root/build/views}
mkdir -p "$views/$level"
out=$(cd "$views/$level" && pwd)

case "$level" in
  trg_tile) dir=build/trg_tile ;;
  inari_trg) dir=build/inari_trg ;;
  *) echo "clock insertion: unknown level $level"; exit 1 ;;
esac
if [ "$level" = inari_trg ] && [ -n "${TOP_BUILD:-}" ]; then
  dir=$(cd "$TOP_BUILD" && pwd) || { echo "clock insertion: FAIL, no folder $TOP_BUILD"; exit 1; }
fi
if [ -n "${TILE_BUILD:-}" ]; then
  tile=$(cd "$TILE_BUILD" && pwd) || { echo "clock insertion: FAIL, no folder $TILE_BUILD"; exit 1; }
  if [ "$level" = trg_tile ]; then
    dir=$tile
  elif [ "$tile" != "$(cd "$root/build/trg_tile" 2>/dev/null && pwd)" ]; then
    # The top's sessions take the tile's views and netlist from the flow's
    # own tile folder, so another tile cannot be used there.
    echo "clock insertion: FAIL, the top's sessions read the tile from build/trg_tile, not $TILE_BUILD"
    exit 1
  fi
fi
cd "$root"
for file in "$dir/6_final.odb" "$dir/6_final.v" "$dir/6_final.slow.spef" "$dir/6_final.fast.spef" \
            "$dir/${level}_slow.lib" "$dir/${level}_fast.lib"; do
  [ -s "$file" ] || { echo "clock insertion: FAIL, missing $file"; exit 1; }
done
echo "clock insertion $level: $dir into $out"

failed=0
session() {
  local name=$1
  shift
  if ! env "$@" LEVEL="$level" BUILD_DIR="$out" OUT_DIR="$out" DATABASE_DIR="$dir" PLATFORM_DIR="$platform" \
      "$router" -no_init -no_splash -exit -threads "$threads" scripts/clock_insertion.tcl > "$out/$name.log" 2>&1; then
    tail -n 20 "$out/$name.log"
    echo "clock insertion: $name stopped, log $out/$name.log"
    failed=$((failed + 1))
  fi
}

# Routed database, then the timing views with ideal clocks
for corner in slow fast; do
  session "clock_insertion.$corner" CORNERS=$corner
  session "clock_insertion.$corner.view" CORNERS=$corner VIEW_CHECK=1
done
tables="clock_insertion.slow.txt clock_insertion.fast.txt view_paths.slow.rpt view_paths.fast.rpt"

# Flat top
if [ "$level" = inari_trg ]; then
  for corner in slow fast; do
    session "clock_insertion.$corner.flat" CORNERS=$corner FLAT=1
  done
  tables="$tables clock_insertion.slow.flat.txt clock_insertion.fast.flat.txt"
fi

for table in $tables; do
  if [ ! -s "$out/$table" ]; then
    echo "clock insertion: no $out/$table"
    failed=$((failed + 1))
  fi
done
cat "$out/clock_insertion.slow.txt" "$out/clock_insertion.fast.txt" 2>/dev/null | grep -v '^#'
if [ "$failed" -ne 0 ]; then
  echo "clock insertion $level: FAIL, $failed misses"
  exit 1
fi
echo "clock insertion $level: PASS"
