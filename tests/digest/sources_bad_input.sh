#!/usr/bin/env bash
# The source check on copies of the derived sources: unchanged must pass,
# one byte changed in a 1.0 file must fail and name that file
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SOURCE_TEST_BUILD:-$root/build/checks/sources_bad}
sums=$root/digests/sources.sha256
cd "$root"

make -s release-sources || { echo "sources bad input: FAIL, cannot derive the sources"; exit 1; }
rm -rf "$work" && mkdir -p "$work/build"
for folder in release_1_0 eco metal; do
  cp -r "build/$folder" "$work/build/"
done
status=0

# Unchanged copy
if (cd "$work" && sha256sum --strict --quiet -c "$sums") > "$work/clean.log" 2>&1; then
  echo "sources bad input: unchanged copy passes"
else
  echo "sources bad input: FAIL, unchanged copy fails"; cat "$work/clean.log"; status=1
fi

# One byte of the 1.0 register block
target=build/release_1_0/src/rtl/trg_regs.sv
sed -i '0,/localparam/s/localparam/localparam /' "$work/$target"
if (cd "$work" && sha256sum --strict --quiet -c "$sums") > "$work/bad.log" 2>&1; then
  echo "sources bad input: FAIL, changed $target passes"; status=1
elif grep -q "^$target: FAILED" "$work/bad.log" && [ "$(grep -c FAILED "$work/bad.log")" -ge 1 ]; then
  echo "sources bad input: changed $target fails: $(grep "^$target" "$work/bad.log")"
else
  echo "sources bad input: FAIL, the check does not name $target"; cat "$work/bad.log"; status=1
fi

# A derived file that is missing
rm "$work/build/eco/src/tb/inari_trg_tb.sv"
if (cd "$work" && sha256sum --strict --quiet -c "$sums") > "$work/missing.log" 2>&1; then
  echo "sources bad input: FAIL, a missing file passes"; status=1
else
  echo "sources bad input: missing build/eco/src/tb/inari_trg_tb.sv fails"
fi

[ "$status" -eq 0 ] && echo "sources bad input: PASS" || echo "sources bad input: FAIL"
exit "$status"
