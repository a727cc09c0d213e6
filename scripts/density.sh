#!/usr/bin/env bash
# Global layer densities of a level's GDS by the kit's density deck
# Usage: density.sh LEVEL   (table in build/checks/density/LEVEL.txt)
# Exits non-zero when any layer is outside the kit's range.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?usage: density.sh LEVEL}
deck=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
gds=$root/build/$level/6_final.gds
out=$root/build/checks/density
mkdir -p "$out"

[ -s "$deck" ] || { echo "density: no kit deck at $deck"; exit 1; }
[ -s "$gds" ] || { echo "density: no $gds"; exit 1; }

klayout -b -r "$deck" -rd input="$gds" -rd topcell="$level" -rd report="$out/$level.lyrdb" \
  -rd threads=4 -rd log="$out/$level.deck.txt" > "$out/$level.log" 2>&1 \
  || { tail -n 20 "$out/$level.log"; echo "density: FAIL, the deck stopped"; exit 1; }
grep 'Density %' "$out/$level.log" | sed 's/.*: //' > "$out/$level.txt"
[ -s "$out/$level.txt" ] || { echo "density: FAIL, no density table in the log"; exit 1; }
cat "$out/$level.txt"

count=$(grep -c '<item>' "$out/$level.lyrdb")
echo "density: $level, $count layers outside the kit's range"
[ "$count" -eq 0 ] && echo "density: PASS" || { echo "density: FAIL"; exit 1; }
