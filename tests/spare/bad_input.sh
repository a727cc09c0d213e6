#!/usr/bin/env bash
# The spare map check on bad copies of the 1.2 tile's DEF, where it must fail
# (a group taken out, a released cell moved by one site), and the view
# comparison on a timing view with one value 80 ps off
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SPARE_TEST_BUILD:-$root/build/checks/spare_bad}
tile=${TILE_BUILD:-$root/build/trg_tile_spare}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
mkdir -p "$build"
def=$tile/6_final.def
[ -s "$def" ] || { echo "spare map bad inputs: no $def"; echo "spare map bad inputs: FAIL"; exit 1; }
groups=$(grep -vc '^#' "$tile/spare_groups.txt")
status=0

map() {
  python3 "$root/scripts/spare_plan.py" map "$1" --lef "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" \
    --level trg_tile --reach 160 --mix "$root/flow/spare/mix.txt" --groups "$groups" \
    --released "$root/build/trg_tile/6_final.def" --out "$build/$2.csv" > "$build/$2.log" 2>&1
}

# The good DEF passes
if map "$def" good; then
  echo "good DEF: passes"
else
  echo "good DEF: FAIL, the check fails on the real build ($build/good.log)"
  status=1
fi

# One group taken out: the group count and its cells are missed
grep -v ' spare_tile_g05_' "$def" > "$build/no_group.def"
if map "$build/no_group.def" no_group; then
  echo "group taken out: passes, the check missed it"
  status=1
elif grep -q "groups, planned" "$build/no_group.log"; then
  echo "group taken out: fails ($(grep -m1 'groups, planned' "$build/no_group.log" | sed 's/^FAIL //'))"
else
  echo "group taken out: fails for another reason ($build/no_group.log)"
  status=1
fi

# A released cell moved by one site
cell=$(python3 - "$def" "$build/moved.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
m = re.search(r"^( *- (?!spare_)(\S+) sg13g2_nand2_1 \+ PLACED \( )(\d+)", text, re.M)
open(sys.argv[2], "w").write(text[:m.start(3)] + str(int(m.group(3)) + 480) + text[m.end(3):])
print(m.group(2))
PY
)
if cmp -s "$def" "$build/moved.def"; then
  echo "released cell moved: the bad copy could not be made"
  status=1
elif map "$build/moved.def" moved; then
  echo "released cell moved: passes, the check missed it"
  status=1
elif grep -q "released cells moved or resized" "$build/moved.log" && grep -q "^FAIL 1 released cells moved" "$build/moved.log"; then
  echo "released cell moved: fails ($cell)"
else
  echo "released cell moved: fails for another reason ($build/moved.log)"
  status=1
fi

# A timing view with one constraint 80 ps off
python3 - "$root/build/trg_tile/trg_tile_slow.lib" "$build/bad_slow.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
m = re.search(r'values\("(-?[0-9.]+)', text)
open(sys.argv[2], "w").write(text[:m.start(1)] + f"{float(m.group(1)) + 0.08:.5f}" + text[m.end(1):])
PY
if python3 "$root/scripts/lib_compare.py" "$root/build/trg_tile/trg_tile_slow.lib" "$build/bad_slow.lib" > "$build/lib.log" 2>&1; then
  echo "timing view 80 ps off: passes, the comparison missed it"
  status=1
elif grep -q "largest difference 80.0 ps" "$build/lib.log"; then
  echo "timing view 80 ps off: fails"
else
  echo "timing view 80 ps off: fails for another reason ($build/lib.log)"
  status=1
fi

[ $status -eq 0 ] && echo "spare map bad inputs: PASS" || echo "spare map bad inputs: FAIL"
exit $status
