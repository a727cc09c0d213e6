#!/usr/bin/env bash
# The layer comparison on the 1.2 top's GDS and on bad copies of it
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${GDS_TEST_BUILD:-$root/build/checks/metal/gds_bad}
top=${TOP_BUILD:-$root/build/inari_trg_spare}
tile=${TILE_BUILD:-$root/build/trg_tile_spare}
python=${PYTHON_EXE:-python3}
gds=$top/6_final.gds
mkdir -p "$build"
[ -s "$gds" ] || { echo "gds bad inputs: no $gds"; echo "gds bad inputs: FAIL"; exit 1; }
status=0

compare() {
  local began=$SECONDS
  "$python" "$root/scripts/gds_layers.py" "$1" "$2" --csv "$build/$3.csv" > "$build/$3.log" 2>&1
  local result=$?
  echo "$3: exit $result in $((SECONDS - began)) s" >> "$build/times.txt"
  return $result
}

# Layers marked as differing, as "layer class" pairs
differing() {
  awk -F, 'NR > 1 && $4 == "differs" { print $1 " " $3 }' "$build/$1.csv" 2>/dev/null
}

: > "$build/times.txt"

# Bad copies: one filler moved by a site, one Metal3 rectangle added where
# no Metal3 lies, and a file cut short
"$python" - "$gds" "$build" > "$build/copies.log" 2>&1 <<'PY'
import sys

import klayout.db as db

source, folder = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

fillers = [inst for inst in top.each_inst() if inst.cell.name.startswith("sg13g2_fill_")]
filler = min(fillers, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
print(f"filler {filler.cell.name} at {filler.trans} moved by 480 nm")
filler.transform(db.Trans(480, 0))
layout.write(f"{folder}/filler_moved.gds")
filler.transform(db.Trans(-480, 0))

metal3 = layout.layer(30, 0)
outline = top.bbox()
for step in range(20):
    x, y = outline.right - 100000 - step * 5000, outline.top - 100000
    box = db.Box(x, y, x + 2000, y + 2000)
    if db.Region(db.RecursiveShapeIterator(layout, top, metal3, box, False)).is_empty():
        break
else:
    sys.exit("no free place for the Metal3 rectangle")
top.shapes(metal3).insert(box)
print(f"Metal3 rectangle {box} added")
layout.write(f"{folder}/metal3_added.gds")
PY
[ $? -eq 0 ] || { echo "bad copies could not be made ($build/copies.log)"; echo "gds bad inputs: FAIL"; exit 1; }
head -c 1000000 "$gds" > "$build/truncated.gds"

# The start against itself: every layer the same
if compare "$gds" "$gds" same && [ -z "$(differing same)" ] && [ -s "$build/same.csv" ]; then
  echo "1.2 top against itself: passes, no layer differs"
else
  echo "1.2 top against itself: FAIL ($build/same.log)"
  status=1
fi

# A filler moved by one site: base layers differ
if compare "$gds" "$build/filler_moved.gds" filler_moved; then
  echo "filler moved: passes, the comparison missed it"
  status=1
elif grep -q "base layers differ" "$build/filler_moved.log" && differing filler_moved | grep -q " base$"; then
  echo "filler moved: fails ($(grep -m1 'base layers differ' "$build/filler_moved.log" | sed 's/^gds layers: FAIL, //'))"
else
  echo "filler moved: fails for another reason ($build/filler_moved.log)"
  status=1
fi

# A Metal3 rectangle added: passes, with Metal3 the only layer that differs
if compare "$gds" "$build/metal3_added.gds" metal3_added && [ "$(differing metal3_added)" = "30/0 metal" ]; then
  echo "Metal3 rectangle added: passes, only Metal3 differs"
else
  echo "Metal3 rectangle added: FAIL, differing: $(differing metal3_added | tr '\n' ' ')($build/metal3_added.log)"
  status=1
fi

# A file cut short, and a different top cell
if compare "$gds" "$build/truncated.gds" truncated; then
  echo "truncated file: passes, the comparison missed it"
  status=1
elif grep -q "cannot read" "$build/truncated.log"; then
  echo "truncated file: fails"
else
  echo "truncated file: fails for another reason ($build/truncated.log)"
  status=1
fi
if [ ! -s "$tile/6_final.gds" ]; then
  echo "other top cell: no $tile/6_final.gds"
  status=1
elif compare "$gds" "$tile/6_final.gds" other_top; then
  echo "other top cell: passes, the comparison missed it"
  status=1
elif grep -q "top cells do not match" "$build/other_top.log"; then
  echo "other top cell: fails"
else
  echo "other top cell: fails for another reason ($build/other_top.log)"
  status=1
fi

[ $status -eq 0 ] && echo "gds bad inputs: PASS" || echo "gds bad inputs: FAIL"
exit $status
