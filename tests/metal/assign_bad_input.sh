#!/usr/bin/env bash
# The spare assignment on a small patch, DEF and spare map of its own, and on
# bad copies where it must fail
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${METAL_TEST_BUILD:-$root/build/checks/metal/assign_bad}
mkdir -p "$build"
build=$(cd "$build" && pwd)
status=0

# Patch netlist, as synthesis writes it
write_patch() {
  local gate=$1
  cat > "$2" <<EOF
/* small patch of the assignment test */
module test_patch(select_a, select_b, data_next, data_next_revision);
  input select_a;
  input select_b;
  input data_next;
  output data_next_revision;
  wire _01_;
  wire _02_;
  $gate _04_ (
    .Y(_01_),
    .A(select_a),
    .B(select_b)
  );
  sg13g2_nor2_1 _05_ (
    .Y(_02_),
    .A(data_next),
    .B(_01_)
  );
  sg13g2_inv_1 _06_ (
    .Y(data_next_revision),
    .A(_02_)
  );
endmodule
EOF
}
write_patch sg13g2_nand2_1 "$build/patch.v"
write_patch sg13g2_and2_1 "$build/patch_and2.v"

cat > "$build/ports.txt" <<'EOF'
input select_a u_regs.select_a u_regs.select_a_q/Q
input select_b u_regs.select_b u_regs.select_b_q/Q
next data_next u_regs.data_next u_regs.data_q/D
output data_next_revision u_regs.data_next u_regs.data_q/D
EOF

# Released cells and nets; the register at x 150 um or, in the far copy, 600 um
write_def() {
  cat > "$2" <<EOF
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN test_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 6 ;
    - u_regs.select_a_q sg13g2_dfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - u_regs.select_b_q sg13g2_dfrbpq_1 + PLACED ( 120000 100000 ) N ;
    - u_regs.data_mux sg13g2_mux2_1 + PLACED ( 140000 100000 ) N ;
    - u_regs.data_q sg13g2_dfrbpq_1 + PLACED ( $1 110000 ) N ;
    - spare_top_g00_nand_0 sg13g2_nand2_1 + PLACED ( 115000 105000 ) N ;
    - spare_top_g00_nand_1 sg13g2_nand2_1 + PLACED ( 135000 140000 ) N ;
END COMPONENTS
NETS 4 ;
    - u_regs.select_a ( u_regs.select_a_q Q ) ( u_regs.data_mux S ) ;
    - u_regs.select_b ( u_regs.select_b_q Q ) ( u_regs.data_mux A0 ) ;
    - u_regs.data_next ( u_regs.data_mux X ) ( u_regs.data_q D ) ;
    - spare_top_g00_lo_0 ( spare_top_g00_nand_0 A ) ( spare_top_g00_nand_0 B ) ;
END NETS
END DESIGN
EOF
}
write_def 150000 "$build/top.def"
write_def 600000 "$build/far.def"

# Spare map: group g00 beside the logic, g01 far off. The states column
# takes "used" for the cells named after the file.
write_map() {
  local out=$1
  shift
  {
    echo "# spare map of the assignment test"
    echo "group,x_um,y_um,cells,cell,master,cell_x_um,cell_y_um,state"
    while read -r group gx gy cell master x y; do
      local state=free
      for used in "$@"; do
        [ "$cell" = "$used" ] && state=used
      done
      echo "$group,$gx,$gy,8,$cell,$master,$x,$y,$state"
    done <<'EOF'
g00 130.00 120.00 spare_top_g00_nand_0 sg13g2_nand2_1 115.00 105.00
g00 130.00 120.00 spare_top_g00_nand_1 sg13g2_nand2_1 135.00 140.00
g00 130.00 120.00 spare_top_g00_nor_0 sg13g2_nor2_1 125.00 115.00
g00 130.00 120.00 spare_top_g00_nor_1 sg13g2_nor2_1 140.00 125.00
g00 130.00 120.00 spare_top_g00_inv_0 sg13g2_inv_1 145.00 110.00
g00 130.00 120.00 spare_top_g00_aoi_0 sg13g2_a21oi_1 120.00 130.00
g00 130.00 120.00 spare_top_g00_oai_0 sg13g2_o21ai_1 128.00 135.00
g00 130.00 120.00 spare_top_g00_aoi22_0 sg13g2_a22oi_1 110.00 125.00
g01 900.00 900.00 spare_top_g01_nand_0 sg13g2_nand2_1 895.00 905.00
g01 900.00 900.00 spare_top_g01_nor_0 sg13g2_nor2_1 905.00 895.00
g01 900.00 900.00 spare_top_g01_inv_0 sg13g2_inv_1 900.00 910.00
g01 900.00 900.00 spare_top_g01_aoi_0 sg13g2_a21oi_1 910.00 900.00
EOF
  } > "$out"
}
write_map "$build/map.csv"
write_map "$build/map_nand_used.csv" spare_top_g00_nand_0
write_map "$build/map_nand_none.csv" spare_top_g00_nand_0 spare_top_g00_nand_1 spare_top_g01_nand_0 \
  spare_top_g00_aoi_0 spare_top_g01_aoi_0 spare_top_g00_oai_0 spare_top_g00_aoi22_0

assign() {
  local name=$1 patch=$2 def=$3 map=$4
  python3 "$root/scripts/metal_assign.py" "$patch" --ports "$build/ports.txt" --def "$def" --map "$map" \
    --reach 100 --out "$build/$name.txt" --table "$build/$name.csv" > "$build/$name.log" 2>&1
}

# Spare that a patch cell took
spare_of() {
  awk -v cell="$2" '$1 == "cell" && $4 == cell { print $2 }' "$build/$1.txt" 2>/dev/null
}

# A case that must fail with the given message
expect_fail() {
  local name=$1 message=$2 text=$3
  shift 3
  if assign "$name" "$@"; then
    echo "$text: passes, the assignment missed it"
    status=1
  elif grep -q "$message" "$build/$name.log"; then
    echo "$text: fails ($(grep -m1 "$message" "$build/$name.log" | sed 's/^metal assign: //'))"
  else
    echo "$text: fails for another reason ($build/$name.log)"
    status=1
  fi
}

# Good case: every cell on a spare of group g00, the nearest nand2 taken
if assign good "$build/patch.v" "$build/top.def" "$build/map.csv" \
   && [ "$(spare_of good _04_)" = spare_top_g00_nand_0 ] \
   && [ "$(awk '$1 == "cell"' "$build/good.txt" | grep -c ' spare_top_g00_')" -eq 3 ] \
   && grep -q '^move u_regs.data_q/D new:metal_data_next_revision$' "$build/good.txt"; then
  echo "good patch: passes, $(grep -m1 'longest leg' "$build/good.log" | sed 's/^metal assign: //')"
else
  echo "good patch: FAIL ($build/good.log, $build/good.txt)"
  status=1
fi

expect_fail far "leg over the reach" "register 450 um further off" \
  "$build/patch.v" "$build/far.def" "$build/map.csv"
expect_fail nand_none "no free spare can take _04_ (sg13g2_nand2_1)" "every nand2-capable spare used" \
  "$build/patch.v" "$build/top.def" "$build/map_nand_none.csv"
expect_fail and2 "which no spare gives" "and2 in the patch" \
  "$build/patch_and2.v" "$build/top.def" "$build/map.csv"

# The nearest nand2 used: the assignment passes on the next free one
if ! assign nand_used "$build/patch.v" "$build/top.def" "$build/map_nand_used.csv"; then
  echo "nearest nand2 used: FAIL, the assignment fails ($build/nand_used.log)"
  status=1
elif grep -q ' spare_top_g00_nand_0 ' "$build/nand_used.txt"; then
  echo "nearest nand2 used: FAIL, the used spare_top_g00_nand_0 was taken"
  status=1
elif [ -z "$(spare_of nand_used _04_)" ]; then
  echo "nearest nand2 used: FAIL, _04_ is not assigned ($build/nand_used.txt)"
  status=1
else
  echo "nearest nand2 used: passes, _04_ on $(spare_of nand_used _04_)"
fi

[ $status -eq 0 ] && echo "metal assign bad inputs: PASS" || echo "metal assign bad inputs: FAIL"
exit $status
