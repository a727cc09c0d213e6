#!/usr/bin/env bash
# The pin comparison must pass a level's DEF against itself and fail on a
# copy with one pin moved 5 um along its edge: trig_out of the top along the
# east edge, trig_local of the tile along the south edge
# Usage: run.sh [inari_trg|trg_tile]  (folders TOP_BUILD and TILE_BUILD)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:-inari_trg}
case "$level" in
  inari_trg) dir=${TOP_BUILD:-$root/build/inari_trg}; pin=trig_out; move="0 5" ;;
  trg_tile) dir=${TILE_BUILD:-$root/build/trg_tile}; pin=trig_local; move="5 0" ;;
  *) echo "pin test: unknown level $level"; exit 1 ;;
esac
out=${PIN_TEST_BUILD:-$root/build/checks/pins_bad}
mkdir -p "$out"
cd "$root"
status=0

if LEVEL=$level DEF=$dir/6_final.def python3 scripts/pin_table.py --compare "$dir/6_final.def" > "$out/same.log" 2>&1; then
  echo "pin test: pass, $(tail -n 1 "$out/same.log")"
else
  cat "$out/same.log"
  echo "pin test: FAIL, the DEF differs from itself"
  status=1
fi

python3 tests/pins/move_pin.py "$dir/6_final.def" "$out/moved_pin.def" $pin $move \
  || { echo "pin test: FAIL, could not write the bad DEF"; exit 1; }
LEVEL=$level DEF=$dir/6_final.def python3 scripts/pin_table.py --compare "$out/moved_pin.def" > "$out/moved_pin.log" 2>&1
code=$?
grep "^pin compare: $pin " "$out/moved_pin.log"
tail -n 1 "$out/moved_pin.log"
if [ "$code" -ne 0 ] && grep -q "^pin compare: $pin " "$out/moved_pin.log"; then
  echo "pin test: pass, the comparison failed on the moved pin (exit $code)"
else
  echo "pin test: FAIL, exit $code on the moved pin"
  status=1
fi
if [ "$status" -eq 0 ]; then
  echo "pin test $level: PASS"
else
  echo "pin test $level: FAIL"
fi
exit $status
