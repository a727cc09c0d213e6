#!/usr/bin/env bash
# The spare scan check must fail on a spare list with one flop left out,
# naming that flop as a flop on no chain
# Usage: PNR_TOOL=ROUTER spare_bad_input.sh [trg_tile|inari_trg]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:-trg_tile}
work=${SPARE_TEST_BUILD:-$root/build/checks/spare_scan_bad}
mkdir -p "$work"
work=$(cd "$work" && pwd)

case "$level" in
  trg_tile) dir=${TILE_BUILD:-$root/build/trg_tile_spare} ;;
  inari_trg) dir=${TOP_BUILD:-$root/build/inari_trg_spare} ;;
  *) echo "spare bad input: unknown level $level"; exit 1 ;;
esac
list=$dir/spare_cells.txt
[ -s "$list" ] || { echo "spare bad input $level: FAIL, no $list"; exit 1; }

# One spare flop left out of a copy of the list
removed=$(awk '!/^#/ && $2 == "sg13g2_sdfrbpq_1" && $1 ~ /^spare_/ { print $1; exit }' "$list")
[ -n "$removed" ] || { echo "spare bad input $level: FAIL, no spare flop in $list"; exit 1; }
bad=$work/$level.spare_cells.txt
awk -v name="$removed" '$1 != name' "$list" > "$bad"
echo "spare bad input $level: $removed left out of $bad"

log=$work/$level.out
SPARE_CELLS=$bad SCAN_BUILD=$work/$level bash "$root/tests/scan/spare_database.sh" "$level" > "$log" 2>&1
code=$?
pattern="^scan check: $removed (sg13g2_sdfrbpq_1) is on no chain\$"
grep -e "$pattern" -e '^flip-flops:' -e '^spare flops' -e 'FAIL' "$log" | grep -v '^  '
if [ "$code" -ne 0 ] && grep -q -e "$pattern" "$log" && grep -q "^spare scan database $level: FAIL" "$log"; then
  echo "spare bad input $level: PASS, the check failed on $removed (exit $code), log $log"
else
  echo "spare bad input $level: FAIL, exit $code without '$removed ... is on no chain', log $log"
  exit 1
fi
