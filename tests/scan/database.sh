#!/usr/bin/env bash
# Scan check of a level's routed database, as the flow runs it after finishing
# Usage: PNR_TOOL=ROUTER database.sh trg_tile|inari_trg
# The top's database is 6_final.odb of TOP_BUILD (build/inari_trg by default).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:?usage: database.sh trg_tile|inari_trg}
router=${PNR_TOOL:?PNR_TOOL must name the router}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
threads=${THREADS:-4}
build=${SCAN_BUILD:-$root/build/checks/scan}
mkdir -p "$build"
build=$(cd "$build" && pwd)

case "$level" in
  trg_tile) dir=$root/build/trg_tile ;;
  inari_trg) dir=${TOP_BUILD:-$root/build/inari_trg} ;;
  *) echo "scan database: unknown level $level"; exit 1 ;;
esac
database=$(realpath "$dir/6_final.odb" 2>/dev/null)
if [ ! -s "$database" ]; then
  echo "scan database $level: no $dir/6_final.odb"
  echo "scan database $level: FAIL"
  exit 1
fi
log=$build/$level.database.log
echo "scan database $level: $database"

cd "$root"
LEVEL=$level BUILD_DIR=$build PLATFORM_DIR=$platform SCAN_CHECK_DB=$database \
  "$router" -no_init -no_splash -exit -threads "$threads" scripts/scan_check.tcl > "$log" 2>&1
status=$?
grep -E '^(chain [0-9]+:|scan check:|flip-flops:|sequential cells:|clock gates:|not shifted:)' "$log" | head -n 60
if [ "$status" -ne 0 ] || ! grep -q '^scan check: pass$' "$log"; then
  echo "scan database $level: FAIL, router exit $status, log $log"
  exit 1
fi
echo "scan database $level: PASS, log $log"
