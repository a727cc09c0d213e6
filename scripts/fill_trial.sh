#!/usr/bin/env bash
# Trial of the kit's metal filler on a scratch copy of a level's final GDS
# Usage: fill_trial.sh LEVEL [kit|dense]
#   kit    the kit's filler (tables in build/checks/fill/LEVEL); FILL_ACTIV=1
#          runs its Activ and GatPoly fill too
#   dense  scripts/fill_dense.py, after a kit run of the same level, whose
#          tables before the fill it takes (tables in build/checks/fill/LEVEL/dense)
# Scratch GDS in build/fill_work/LEVEL.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
level=${1:?usage: fill_trial.sh LEVEL [kit|dense]}
style=${2:-kit}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout
deck=$kit/tech/drc/rule_decks/density.drc
filler=$kit/tech/scripts/filler.py
gds=$root/build/$level/6_final.gds
out=$root/build/checks/fill/$level
work=$root/build/fill_work/$level
case $style in
  kit) ;;
  dense) reference=$out; out=$out/dense; work=$work/dense ;;
  *) echo "fill trial: unknown style $style"; exit 1 ;;
esac
mkdir -p "$out" "$work"
rm -f "$out"/*.txt "$out"/*.csv

fail() { echo "fill trial: FAIL, $*"; exit 1; }
step() { echo "fill trial: $level, $* ($(( $(date +%s) - start )) s)"; }
start=$(date +%s)

[ -s "$deck" ] || fail "no kit density deck at $deck"
[ -s "$filler" ] || fail "no kit filler at $filler"
[ -s "$gds" ] || fail "no $gds"

if [ "$style" = kit ]; then
  # Scratch copy inside a seal frame
  klayout -zz -r scripts/fill_frame.py -rd mode=add -rd input="$gds" -rd output="$work/framed.gds" \
    > "$out/frame.log" 2>&1 || fail "frame: $(tail -n 3 "$out/frame.log")"

  # Kit's filler
  # The Activ step takes minutes on the tile and added nothing there, and had
  # not ended after half an hour on a die of the top's size, so it is optional.
  activ_option="-rd no_activ"
  [ "${FILL_ACTIV:-0}" = 1 ] && activ_option=""
  PDK=ihp-sg13g2 KLAYOUT_PATH=$kit klayout -n sg13g2 -zz -r "$filler" \
    -rd output_file="$work/filled_framed.gds" $activ_option "$work/framed.gds" \
    > "$out/filler.log" 2>&1 || fail "filler: $(tail -n 3 "$out/filler.log")"
  grep -q 'Filling M5' "$out/filler.log" || fail "filler: no metal fill in the log"
  [ -s "$work/filled_framed.gds" ] || fail "filler: no output"
  klayout -zz -r scripts/fill_frame.py -rd mode=strip -rd input="$work/filled_framed.gds" \
    -rd output="$work/filled.gds" >> "$out/frame.log" 2>&1 || fail "frame strip: $(tail -n 3 "$out/frame.log")"
  rm -f "$work/framed.gds" "$work/filled_framed.gds"
  step "filled"
else
  # Denser fill of our own, the kit's before tables
  klayout -zz -r scripts/fill_dense.py -rd input="$gds" -rd level="$level" -rd output="$work/filled.gds" \
    > "$out/filler.log" 2>&1 || fail "dense fill: $(tail -n 3 "$out/filler.log")"
  step "filled"
  for file in before.density.txt before.lyrdb map_before.windows.csv map_before.local.csv \
              map_before.regions.csv map_before.room.csv; do
    [ -s "$reference/$file" ] || fail "no $reference/$file, so the kit run must come first"
    cp "$reference/$file" "$out/"
  done
fi

# Kit's density deck, before and after
cases="before after"
[ "$style" = dense ] && cases=after
for case in $cases; do
  input=$gds
  [ "$case" = after ] && input=$work/filled.gds
  klayout -b -r "$deck" -rd input="$input" -rd topcell="$level" -rd report="$out/$case.lyrdb" \
    -rd threads=4 > "$out/$case.log" 2>&1 || fail "density deck on the $case copy: $(tail -n 3 "$out/$case.log")"
  grep 'Density %' "$out/$case.log" | sed 's/.*: //' > "$out/$case.density.txt"
  [ -s "$out/$case.density.txt" ] || fail "no density table in $out/$case.log"
done
step "density deck before and after"

# Windows and regions
keepout=$(sed -n 's/^set keepout_size *//p' "flow/$level/config.tcl")
for case in $cases; do
  input=$gds
  [ "$case" = after ] && input=$work/filled.gds
  klayout -zz -r scripts/fill_map.py -rd gds="$input" -rd level="$level" -rd out="$out/map_$case" \
    -rd keepout="${keepout:-0}" > "$out/map_$case.log" 2>&1 || fail "map: $(tail -n 3 "$out/map_$case.log")"
done
for case in before after; do
  for table in windows local regions room; do
    [ -s "$out/map_$case.$table.csv" ] || fail "no $table table for the $case copy"
  done
done
step "window map"

# Extraction without and with the fill, by the router
klayout -zz -r scripts/fill_shapes.py -rd gds="$work/filled.gds" -rd level="$level" \
  -rd out="$work/fill_shapes.txt" > "$out/shapes.log" 2>&1 || fail "fill shapes: $(tail -n 3 "$out/shapes.log")"
router=$(sed -n 's/^PNR_TOOL *:= *//p' tools/tools.mk)
[ -n "$router" ] || fail "no router command in tools/tools.mk"
mkdir -p "$work/rc"
LEVEL=$level BUILD_DIR=build/$level THREADS=4 PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2} \
  FILL_OUT=$work/rc FILL_SHAPES=$work/fill_shapes.txt \
  $router -no_init -no_splash -exit -threads 4 scripts/fill_parasitics.tcl > "$out/rc.log" 2>&1 \
  || fail "extraction: $(tail -n 5 "$out/rc.log")"
for case in nofill fill; do
  [ -s "$work/rc/$case.timing.txt" ] || fail "no timing table for $case"
  [ -s "$work/rc/$case.endpoints.txt" ] || fail "no endpoint slacks for $case"
  cp "$work/rc/$case.timing.txt" "$work/rc/$case.endpoints.txt" "$out/"
done
python3 scripts/fill_rc_compare.py "$work/rc/nofill.spef" "$work/rc/fill.spef" > "$out/rc_nets.txt" \
  || fail "capacitance comparison"
rm -f "$work"/rc/*.spef
step "extraction without and with fill"

# Summary
python3 - "$out" "$level" "$style" <<'PY' > "$out/summary.txt" || fail "summary"
import csv, re, sys
out, level, style = sys.argv[1:]

def densities(path):
    table = {}
    for line in open(path):
        match = re.match(r"(\S+)\s+Density % =\s*([\d.]+)%\s+\[(.*)\]", line)
        if match:
            table[match.group(1)] = (float(match.group(2)), match.group(3))
    return table

before = densities(f"{out}/before.density.txt")
after = densities(f"{out}/after.density.txt")
print(f"Density of {level} by the kit's deck (%), {style} fill")
print(f"{'layer':10s} {'before':>7s} {'after':>7s}  range")
for layer, (value, limits) in before.items():
    minimum = re.search(r"Min = ([\d.]+)", limits)
    maximum = re.search(r"Max = ([\d.]+)", limits)
    result = ""
    if minimum:
        result = "  reached" if after[layer][0] >= float(minimum.group(1)) else "  missed"
    if maximum and after[layer][0] > float(maximum.group(1)):
        result = "  over the maximum"
    print(f"{layer:10s} {value:7.2f} {after[layer][0]:7.2f}  {limits}{result}")

room = {row["layer"]: row for row in csv.DictReader(open(f"{out}/map_before.room.csv"))}
print("\nRoom for metal fill before the fill, and the parts of it that fit a square of 1, 2 and 3.5 um (% of the level's area)")
print(f"{'layer':10s} {'clear':>7s} {'1 um':>7s} {'2 um':>7s} {'3.5 um':>7s}")
for layer, row in room.items():
    print(f"{layer:10s} {float(row['clear_pct']):7.2f} {float(row['fits_square_pct']):7.2f}"
          f" {float(row.get('fits_2um_pct', 'nan')):7.2f} {float(row.get('fits_3p5um_pct', 'nan')):7.2f}")

print("\nDensity by region after the fill (%)")
rows = list(csv.DictReader(open(f"{out}/map_after.regions.csv")))
regions = list(dict.fromkeys(row["region"] for row in rows))
print(f"{'layer':10s}" + "".join(f" {region:>9s}" for region in regions))
for layer in dict.fromkeys(row["layer"] for row in rows):
    values = {row["region"]: float(row["density_pct"]) for row in rows if row["layer"] == layer}
    print(f"{layer:10s}" + "".join(f" {values.get(region, 0.0):9.2f}" for region in regions))

local = list(csv.DictReader(open(f"{out}/map_after.local.csv")))
print("\nWindows of 800 um after the fill, against the kit's local minimum of 25% (metals)")
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    values = [float(row["density_pct"]) for row in local if row["layer"] == layer]
    low = sum(1 for value in values if value < 25.0)
    print(f"{layer:10s} {low:3d} of {len(values):3d} under 25%, lowest {min(values):6.2f}, highest {max(values):6.2f}")

import xml.etree.ElementTree as ET
counts = {}
for item in ET.parse(f"{out}/after.lyrdb").getroot().iter("item"):
    category = item.findtext("category", "").strip("'")
    counts[category] = counts.get(category, 0) + 1
print("\nKit deck markers after the fill: " + (", ".join(f"{name} {count}" for name, count in sorted(counts.items())) or "none"))

# Coarse map of the emptiest metal after the fill, 200 um a cell, north up
windows = list(csv.DictReader(open(f"{out}/map_after.windows.csv")))
worst = min(["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"], key=lambda layer: after[layer][0])
cells = {}
for row in windows:
    if row["layer"] != worst:
        continue
    key = (int(row["ix"]) // 4, int(row["iy"]) // 4)
    area = float(row["window_um2"])
    entry = cells.setdefault(key, [0.0, 0.0])
    entry[0] += area
    entry[1] += area * float(row["density_pct"])
# Cells cut to under a quarter by the level's edge are left out
full = [key for key, (area, _) in cells.items() if area >= 0.25 * 200.0 * 200.0]
columns = max(key[0] for key in full) + 1
rows = max(key[1] for key in full) + 1
print(f"\n{worst} after the fill by 200 um cells (%), north up, edge cells under a quarter left out")
for y in reversed(range(rows)):
    print(" ".join(f"{cells[(x, y)][1] / cells[(x, y)][0]:4.0f}" for x in range(columns)))
print("\nTiming without and with the fill as ground (ns)")
nofill = dict(line.split() for line in open(f"{out}/nofill.timing.txt"))
fill = dict(line.split() for line in open(f"{out}/fill.timing.txt"))
for key in nofill:
    print(f"{key:20s} {float(nofill[key]):7.3f} {float(fill[key]):7.3f} {float(fill[key]) - float(nofill[key]):+7.3f}")
slack_before = dict(line.split() for line in open(f"{out}/nofill.endpoints.txt"))
slack_after = dict(line.split() for line in open(f"{out}/fill.endpoints.txt"))
changes = sorted(float(slack_after[pin]) - float(slack_before[pin]) for pin in slack_before)
print(f"worst {len(changes)} setup endpoints: change median {changes[len(changes) // 2]:+.3f}, "
      f"worst {changes[0]:+.3f} ns")
print()
print(open(f"{out}/rc_nets.txt").read().rstrip())
PY
cat "$out/summary.txt"
step "done"
