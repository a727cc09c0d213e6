#!/usr/bin/env bash
# Antenna check of a level's GDS with a stricter form of the kit's deck, in
# which a driver that only a higher metal joins gives a net no protection
# Usage: strict_antenna.sh LEVEL [GDS]   (report in build/checks/antenna/LEVEL.lyrdb)
# The GDS is taken from TOP_BUILD or TILE_BUILD (build/inari_trg and
# build/trg_tile by default), and ANTENNA_BUILD moves the report.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?usage: strict_antenna.sh LEVEL}
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
level_dir=$root/build/$level
[ "$level" = inari_trg ] && level_dir=${TOP_BUILD:-$level_dir}
[ "$level" = trg_tile ] && level_dir=${TILE_BUILD:-$level_dir}
gds=${2:-$level_dir/6_final.gds}
out=${ANTENNA_BUILD:-$root/build/checks/antenna}
mkdir -p "$out"
# The deck resolves a relative report path against the GDS's folder
out=$(cd "$out" && pwd)

[ -s "$decks/antenna.drc" ] || { echo "strict antenna: no kit deck at $decks"; exit 1; }
[ -s "$gds" ] || { echo "strict antenna: no $gds"; exit 1; }

# The kit's deck lets any diffusion of more than 0.16 um2 protect a net; here
# only an antenna diode does, and the deck's scripts stay where they are
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
if cmp -s "$out/strict.drc" "$decks/antenna.drc"; then
  echo "strict antenna: the deck did not change, so the kit's deck is not the one this script knows"
  exit 1
fi

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$level" -rd report="$out/$level.lyrdb" \
  > "$out/$level.log" 2>&1 || { tail -n 20 "$out/$level.log"; echo "strict antenna: FAIL, the deck stopped"; exit 1; }
[ -s "$out/$level.lyrdb" ] || { echo "strict antenna: FAIL, no report"; exit 1; }

# Each marker is an <item> of the report database
count=$(grep -c '<item>' "$out/$level.lyrdb")
echo "strict antenna: $level, $count markers"
python3 - "$out/$level.lyrdb" <<'PY'
import sys, xml.etree.ElementTree as ET
root = ET.parse(sys.argv[1]).getroot()
counts = {}
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    counts[category] = counts.get(category, 0) + 1
for category, count in sorted(counts.items()):
    print(f"  {category:30s} {count}")
PY
[ "$count" -eq 0 ] && echo "strict antenna: PASS" || { echo "strict antenna: FAIL"; exit 1; }
