#!/usr/bin/env bash
# The GDS digest and netlist checksums on a released build and on bad copies of it
# Usage: bad_input.sh [GDS [DIGEST]]; DIGEST_NETLIST_SUMS names other netlist checksums
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
gds=${1:-$root/build/trg_tile/6_final.gds}
digest=${2:-$root/digests/trg_tile.gds.csv}
build=${DIGEST_TEST_BUILD:-$root/build/checks/digest_bad}
python=${PYTHON_EXE:-python3}
script=$root/scripts/gds_digest.py
mkdir -p "$build"
[ -s "$gds" ] || { echo "digest bad inputs: no $gds"; echo "digest bad inputs: FAIL"; exit 1; }
[ -s "$digest" ] || { echo "digest bad inputs: no $digest"; echo "digest bad inputs: FAIL"; exit 1; }
status=0

check() {
  "$python" "$script" check "$1" "$2" > "$build/$3.log" 2>&1
}

# Layer lines of a failed check, as "name layer/datatype"
failed_layers() {
  sed -n 's/^  \([^ ]*\) \([0-9]*\/[0-9]*\): .*/\1 \2/p' "$build/$1.log"
}

# Unchanged copy, written again through KLayout with new dates and header
if ! "$python" "$script" copy "$gds" "$build/copy.gds" > "$build/copy_write.log" 2>&1; then
  echo "case 1, unchanged copy: the copy could not be made ($build/copy_write.log)"
  status=1
elif check "$build/copy.gds" "$digest" copy; then
  echo "case 1, unchanged copy: passes ($(cat "$build/copy.log"))"
else
  echo "case 1, unchanged copy: FAIL, the check fails on an unchanged layout ($build/copy.log)"
  status=1
fi

# One filler of the top cell moved by one placement site
if ! "$python" "$script" copy "$gds" "$build/filler_moved.gds" --move-prefix sg13g2_fill --dx 0.48 \
     > "$build/filler_write.log" 2>&1; then
  echo "case 2, filler moved: the copy could not be made ($build/filler_write.log)"
  status=1
elif check "$build/filler_moved.gds" "$digest" filler_moved; then
  echo "case 2, filler moved: passes, the check missed it ($(cat "$build/filler_write.log"))"
  status=1
elif [ -n "$(failed_layers filler_moved)" ]; then
  echo "case 2, filler moved: fails on $(failed_layers filler_moved | paste -sd, - | sed 's/,/, /g') ($(cat "$build/filler_write.log"))"
else
  echo "case 2, filler moved: fails without naming a layer ($build/filler_moved.log)"
  status=1
fi

# One character of the netlist changed
level=$(basename "$(dirname "$gds")")
entry=build/$level/6_final.v
sums=$build/netlist/one.sha256
mkdir -p "$build/netlist/build/$level"
grep "  $entry\$" "${DIGEST_NETLIST_SUMS:-$root/digests/netlists.sha256}" > "$sums"
if [ ! -s "$sums" ] || [ ! -s "$(dirname "$gds")/6_final.v" ]; then
  echo "case 3, netlist changed: no checksum of $entry or no $(dirname "$gds")/6_final.v"
  status=1
else
  cp "$(dirname "$gds")/6_final.v" "$build/netlist/$entry"
  if ! (cd "$build/netlist" && sha256sum -c one.sha256) > "$build/netlist_good.log" 2>&1; then
    echo "case 3, netlist changed: the unchanged netlist already fails ($build/netlist_good.log)"
    status=1
  else
    offset=$(python3 - "$build/netlist/$entry" <<'PY'
import sys

path = sys.argv[1]
data = bytearray(open(path, "rb").read())
offset = len(data) // 2
data[offset] = ord("a") if data[offset] != ord("a") else ord("b")
open(path, "wb").write(data)
print(offset)
PY
)
    if (cd "$build/netlist" && sha256sum -c one.sha256) > "$build/netlist_bad.log" 2>&1; then
      echo "case 3, netlist changed: passes, sha256sum missed the change at byte $offset"
      status=1
    elif grep -q "^$entry: FAILED\$" "$build/netlist_bad.log"; then
      echo "case 3, netlist changed: fails ($(head -1 "$build/netlist_bad.log"), byte $offset changed)"
    else
      echo "case 3, netlist changed: fails for another reason ($build/netlist_bad.log)"
      status=1
    fi
  fi
fi

# Digest with its first layer row taken out: the layer is found without a row
removed=$(awk -F, '!/^#/ && $1 != "layer" { print $1 " " $2; exit }' "$digest")
awk -F, -v row="$removed" '/^#/ || $1 " " $2 != row' "$digest" > "$build/row_removed.csv"
if [ -z "$removed" ]; then
  echo "case 4, row removed: no layer row in $digest"
  status=1
elif check "$gds" "$build/row_removed.csv" row_removed; then
  echo "case 4, row removed: passes, the check missed it"
  status=1
elif grep -q "^  $removed: none expected, .*, extra\$" "$build/row_removed.log"; then
  echo "case 4, row removed: fails ($(grep -m1 "^  $removed:" "$build/row_removed.log" | sed 's/^  //'))"
else
  echo "case 4, row removed: fails for another reason ($build/row_removed.log)"
  status=1
fi

[ $status -eq 0 ] && echo "digest bad inputs: PASS" || echo "digest bad inputs: FAIL"
exit $status
