#!/usr/bin/env bash
# The held-wire route's input script on a small start and connect DEF of its
# own: a net that lost a load keeps its wiring less the branch to that load,
# and bad inputs must fail or fall back to a full reroute
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${HELD_TEST_BUILD:-$root/build/checks/metal/held_bad}
mkdir -p "$build"
build=$(cd "$build" && pwd)
lefs=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}/lef
status=0

# Three inverters in a row; d drives l1 and l2 at the start, and the fix
# moves l2/A onto a new net from l1/Y
write_def() {
  local nets=$1 out=$2
  cat > "$out" <<EOF
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN held_test ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 20000 ) ;
COMPONENTS 3 ;
    - d sg13g2_inv_1 + PLACED ( 10000 7560 ) N ;
    - l1 sg13g2_inv_1 + PLACED ( 30000 7560 ) N ;
    - l2 sg13g2_inv_1 + PLACED ( 50000 7560 ) N ;
END COMPONENTS
$nets
END DESIGN
EOF
}
wiring='      + ROUTED Metal1 ( 10970 9000 ) Via1_XY
      NEW Metal2 ( 10970 9000 ) ( * 9240 )
      NEW Metal2 ( 10970 9240 ) Via2_YX
      NEW Metal3 ( 10970 9240 ) ( 30470 * )
      NEW Metal3 ( 30470 9240 ) ( 50470 * )
      NEW Metal2 ( 30470 9240 ) Via2_YX
      NEW Metal1 ( 30470 9240 ) Via1_XY
      NEW Metal2 ( 50470 9240 ) Via2_YX
      NEW Metal1 ( 50470 9240 ) Via1_XY'
start_nets="NETS 1 ;
    - n1 ( d Y ) ( l1 A ) ( l2 A ) + USE SIGNAL
$wiring ;
END NETS"
connect_nets="NETS 2 ;
    - n1 ( d Y ) ( l1 A ) + USE SIGNAL ;
    - m1 ( l1 Y ) ( l2 A ) + USE SIGNAL ;
END NETS"
write_def "$start_nets" "$build/start.def"
write_def "$connect_nets" "$build/connect.def"

run() {
  python3 "$root/scripts/metal_held.py" "$1" --start "$build/start.def" --lef "${@:3}" \
    --out "$build/$2.def" --table "$build/$2.txt" > "$build/$2.log" 2>&1
}
expect_fail() {
  local name=$1
  shift
  if run "$@"; then
    echo "FAIL $name: passed on a bad input"
    status=1
  else
    echo "pass $name: failed as it must ($(tail -n 1 "$build/$2.log"))"
  fi
}

# Good input: n1 keeps its wiring but the branch to l2/A, m1 is new
if run "$build/connect.def" good "$lefs/sg13g2_tech.lef" "$lefs/sg13g2_stdcell.lef"; then
  kept=$(awk '/^ *- n1 /,/;$/' "$build/good.def")
  if grep -q "n1 cut 2" "$build/good.txt" && grep -q "m1 new 2" "$build/good.txt" \
     && grep -q "Metal3 ( 10970 9240 ) ( 30470 \* )" <<< "$kept" && ! grep -q "50470" <<< "$kept" \
     && grep -q "Metal1 ( 30470 9240 ) Via1_XY" <<< "$kept"; then
    echo "pass good: n1 cut back to l1/A, m1 new"
  else
    echo "FAIL good: wrong wiring or table"
    cat "$build/good.txt"
    echo "$kept"
    status=1
  fi
else
  echo "FAIL good: $(tail -n 1 "$build/good.log")"
  status=1
fi

# Bad: no net changed
expect_fail no_change "$build/start.def" no_change "$lefs/sg13g2_tech.lef" "$lefs/sg13g2_stdcell.lef"

# Bad: a net unwired with its start pins
write_def "NETS 1 ;
    - n1 ( d Y ) ( l1 A ) ( l2 A ) + USE SIGNAL ;
END NETS" "$build/unwired.def"
expect_fail unwired_same_pins "$build/unwired.def" unwired "$lefs/sg13g2_tech.lef" "$lefs/sg13g2_stdcell.lef"

# No cell views: the lost pin cannot be found, so n1 must be routed again
# with none of its start wiring
if run "$build/connect.def" no_cells "$lefs/sg13g2_tech.lef" \
   && grep -q "^n1 rewired" "$build/no_cells.txt" && ! awk '/^ *- n1 /,/;$/' "$build/no_cells.def" | grep -q ROUTED; then
  echo "pass no_cells: n1 routed again without its start wiring"
else
  echo "FAIL no_cells: n1 kept wiring without a located pin"
  status=1
fi

exit $status
