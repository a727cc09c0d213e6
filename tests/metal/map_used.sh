#!/usr/bin/env bash
# The spare map's used and free column on the 1.2 top's DEF and on a copy
# where one spare nand2 is wired into logic
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MAP_TEST_BUILD:-$root/build/checks/metal/map_used}
top=${TOP_BUILD:-$root/build/inari_trg_spare}
tile_lef=${TILE_LEF:-$root/build/trg_tile/trg_tile.lef}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
mkdir -p "$build"
def=$top/6_final.def
for input in "$def" "$top/spare_groups.txt" "$tile_lef"; do
  [ -s "$input" ] || { echo "spare map used column: no $input"; echo "spare map used column: FAIL"; exit 1; }
done
groups=$(grep -vc '^#' "$top/spare_groups.txt")
status=0

map() {
  python3 "$root/scripts/spare_plan.py" map "$1" --lef "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" \
    "$platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef" "$tile_lef" --level inari_trg --keepout 200 --reach 290 \
    --mix "$root/flow/spare/mix.txt" --groups "$groups" --out "$build/$2.csv" > "$build/$2.log" 2>&1
}

# State of one spare in a map
state() {
  awk -F, -v cell="$2" '$5 == cell { print $9 }' "$build/$1.csv"
}

# The build as it stands: every spare free
if map "$def" released && [ "$(grep -c ',free$' "$build/released.csv")" -gt 0 ] \
   && ! grep -q ',used$' "$build/released.csv"; then
  echo "1.2 top: every spare free ($(grep -c ',free$' "$build/released.csv") cells)"
else
  echo "1.2 top: FAIL, not every spare shows free ($build/released.log)"
  status=1
fi

# One spare nand2 with both inputs taken off its tie net onto two released
# nets, and its output on a third
cell=$(python3 - "$def" "$build/nand_used.def" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
start, end = text.index("\nNETS "), text.index("\nEND NETS")
nets = text[start:end]
cell = re.search(r"^\s*- (spare_top_g\d+_nand_\d+) sg13g2_nand2_1 ", text, re.M).group(1)
released = [m.group(1) for m in re.finditer(r"^\s*- (\S+) \(", nets, re.M)
            if not m.group(1).startswith("spare_")
            and "+ USE CLOCK" not in nets[m.end():nets.index(";", m.end())]][:3]
for pin in ("A", "B"):
    nets, count = re.subn(rf" \( {cell} {pin} \)", "", nets)
    assert count == 1, f"{cell} {pin} is on {count} nets"
for net, pin in zip(released, ("A", "B", "Y")):
    nets = re.sub(rf"^(\s*- {re.escape(net)}) ", rf"\1 ( {cell} {pin} ) ", nets, count=1, flags=re.M)
open(sys.argv[2], "w").write(text[:start] + nets + text[end:])
print(cell, " ".join(released))
PY
)
if [ -z "$cell" ] || cmp -s "$def" "$build/nand_used.def"; then
  echo "spare nand2 wired into logic: the bad copy could not be made"
  status=1
elif ! map "$build/nand_used.def" nand_used; then
  echo "spare nand2 wired into logic: the map fails ($build/nand_used.log)"
  status=1
elif [ "$(state nand_used "${cell%% *}")" != "used" ]; then
  echo "spare nand2 wired into logic: FAIL, ${cell%% *} shows '$(state nand_used "${cell%% *}")'"
  status=1
elif [ "$(grep -c ',used$' "$build/nand_used.csv")" -ne 1 ] || ! grep -q "sg13g2_nand2_1 *used 1," "$build/nand_used.log"; then
  echo "spare nand2 wired into logic: FAIL, other spares changed state ($build/nand_used.csv)"
  status=1
else
  echo "spare nand2 wired into logic: ${cell%% *} shows used (A, B and Y on ${cell#* })"
fi

[ $status -eq 0 ] && echo "spare map used column: PASS" || echo "spare map used column: FAIL"
exit $status
