#!/usr/bin/env bash
# The strict antenna check must fail on a gate wired to 2 mm of Metal1 with no diode
set -u
cd "$(dirname "$0")/../.."
out=build/checks/antenna_bad
mkdir -p "$out"
klayout -b -r tests/antenna/bad_antenna.py -rd out="$out/bad_antenna.gds" > "$out/gds.log" 2>&1 \
  || { cat "$out/gds.log"; echo "antenna test: could not write the bad GDS"; exit 1; }
if bash scripts/strict_antenna.sh bad_antenna "$out/bad_antenna.gds"; then
  echo "antenna test: FAIL, the check passed a bad input"
  exit 1
fi
echo "antenna test: PASS, the check failed on the bad input"
