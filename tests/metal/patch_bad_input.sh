#!/usr/bin/env bash
# The patch binding check on a small netlist of the kit's cells, with a
# correct binding and bad ones where it must fail
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PATCH_TEST_BUILD:-$root/build/checks/metal/patch_bad}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
liberty=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$build"
build=$(cd "$build" && pwd)
[ -s "$liberty" ] || { echo "metal patch bad inputs: no $liberty"; echo "metal patch bad inputs: FAIL"; exit 1; }
status=0

# Read accepted at an odd address below 2: request, no write, address 1.
# extra_q is a register that no binding lists.
cat > "$build/netlist.v" <<'EOF'
module test_top (clk, rst_n, request, write, address, data);
 input clk;
 input rst_n;
 input request;
 input write;
 input [1:0] address;
 input data;
 wire read_n;
 wire read;
 wire read_low;
 wire gated;
 wire data_next;
 wire write_n;
 sg13g2_dfrbpq_1 \request_q$_DFF_PP0_  (.Q(request_q),
    .CLK(clk),
    .RESET_B(rst_n),
    .D(request));
 sg13g2_dfrbpq_1 \write_q$_DFF_PP0_  (.Q(write_q),
    .CLK(clk),
    .RESET_B(rst_n),
    .D(write));
 sg13g2_dfrbpq_1 \address_q[0]$_DFF_PP0_  (.Q(\address_q[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .D(address[0]));
 sg13g2_dfrbpq_1 \address_q[1]$_DFF_PP0_  (.Q(\address_q[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .D(address[1]));
 sg13g2_dfrbpq_1 \extra_q$_DFF_PP0_  (.Q(extra_q),
    .CLK(clk),
    .RESET_B(rst_n),
    .D(data));
 sg13g2_inv_1 _10_ (.A(write_q),
    .Y(write_n));
 sg13g2_nand2_1 _11_ (.A(request_q),
    .B(write_n),
    .Y(read_n));
 sg13g2_inv_1 _12_ (.A(read_n),
    .Y(read));
 sg13g2_nor2_1 _13_ (.A(read_n),
    .B(\address_q[1] ),
    .Y(read_low));
 sg13g2_and2_1 _14_ (.A(read),
    .B(extra_q),
    .X(gated));
 sg13g2_xor2_1 _15_ (.A(\address_q[0] ),
    .B(data),
    .X(data_next));
 sg13g2_dfrbpq_1 \data_q$_DFF_PP0_  (.Q(data_q),
    .CLK(clk),
    .RESET_B(rst_n),
    .D(data_next));
endmodule
EOF

# Binding: the variables and target, then each case's term, address pin and
# any further input
write_binding() {
  cat > "$1" <<EOF
# binding of the patch test
variable request_q\$_DFF_PP0_/Q
variable write_q\$_DFF_PP0_/Q
variable address_q[0]\$_DFF_PP0_/Q
variable address_q[1]\$_DFF_PP0_/Q
target request_q\$_DFF_PP0_/Q & !write_q\$_DFF_PP0_/Q & address_q[0]\$_DFF_PP0_/Q & !address_q[1]\$_DFF_PP0_/Q
term $2
input read_low _13_/Y
input address_0 $3
${4:-}
next data_next data_q\$_DFF_PP0_/D
output data_next_revision data_q\$_DFF_PP0_/D
EOF
}
write_binding "$build/good.bind" "read_low & address_0" 'address_q[0]$_DFF_PP0_/Q'
write_binding "$build/short_term.bind" "read_low" 'address_q[0]$_DFF_PP0_/Q'
write_binding "$build/unlisted.bind" "read_low & address_0 & gated" 'address_q[0]$_DFF_PP0_/Q' 'input gated _14_/X'
write_binding "$build/no_pin.bind" "read_low & address_0" 'address_q[0]$_DFF_PP0_/QN'

check() {
  python3 "$root/scripts/metal_patch.py" check "$build/netlist.v" --liberty "$liberty" \
    --binding "$build/$1.bind" --out "$build/$1.ports.txt" > "$build/$1.log" 2>&1
}

# A case that must fail with the given message
expect_fail() {
  local name=$1 message=$2 text=$3
  if check "$name"; then
    echo "$text: passes, the check missed it"
    status=1
  elif grep -q "$message" "$build/$name.log"; then
    echo "$text: fails ($(grep -m1 "$message" "$build/$name.log" | sed 's/^metal patch: //'))"
  else
    echo "$text: fails for another reason ($build/$name.log)"
    status=1
  fi
}

# Good binding: the term equals the target and the ports file is written
if check good && grep -q "term equals the target over all 16 values of 4 register outputs" "$build/good.log" \
   && grep -q '^input address_0 address_q\[0\] address_q\[0\]\$_DFF_PP0_/Q$' "$build/good.ports.txt" \
   && grep -q '^output data_next_revision data_next data_q\$_DFF_PP0_/D$' "$build/good.ports.txt"; then
  echo "good binding: passes, $(tail -n 1 "$build/good.log" | sed 's/^metal patch: //')"
else
  echo "good binding: FAIL ($build/good.log)"
  status=1
fi

expect_fail short_term "the term differs from the target" "term without address_0"
expect_fail unlisted "depends on more than the listed register outputs" "bound net on the unlisted extra_q"
expect_fail no_pin "no pin address_q\[0\]\$_DFF_PP0_/QN" "pin QN, which the flop does not have"

[ $status -eq 0 ] && echo "metal patch bad inputs: PASS" || echo "metal patch bad inputs: FAIL"
exit $status
