#!/usr/bin/env bash
# The pin comparison must pass a top DEF against itself and fail on a copy
# with trig_out moved 5 um along the east edge
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
top=${TOP_BUILD:-$root/build/inari_trg}
out=${PIN_TEST_BUILD:-$root/build/checks/pins_bad}
mkdir -p "$out"
cd "$root"
status=0

if LEVEL=inari_trg DEF=$top/6_final.def python3 scripts/pin_table.py --compare "$top/6_final.def" > "$out/same.log" 2>&1; then
  echo "pin test: pass, $(tail -n 1 "$out/same.log")"
else
  cat "$out/same.log"
  echo "pin test: FAIL, the DEF differs from itself"
  status=1
fi

python3 tests/pins/move_pin.py "$top/6_final.def" "$out/moved_pin.def" trig_out 0 5 \
  || { echo "pin test: FAIL, could not write the bad DEF"; exit 1; }
LEVEL=inari_trg DEF=$top/6_final.def python3 scripts/pin_table.py --compare "$out/moved_pin.def" > "$out/moved_pin.log" 2>&1
code=$?
grep '^pin compare: trig_out ' "$out/moved_pin.log"
tail -n 1 "$out/moved_pin.log"
if [ "$code" -ne 0 ] && grep -q '^pin compare: trig_out ' "$out/moved_pin.log"; then
  echo "pin test: pass, the comparison failed on the moved pin (exit $code)"
else
  echo "pin test: FAIL, exit $code on the moved pin"
  status=1
fi
exit $status
