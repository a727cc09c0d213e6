#!/usr/bin/env bash
# Each floorplan_bad_* case must make the floorplan check exit non-zero with a
# miss on the item named in its expect file.
set -u
cd "$(dirname "$0")/.."

status=0
cases=(tests/cases/floorplan_bad_*/)
if [ ! -d "${cases[0]}" ]; then
    echo "no floorplan_bad_* cases"
    exit 1
fi
for case in "${cases[@]}"; do
    item=$(cat "$case/expect")
    if [ -f "$case/prepare.py" ] && ! python3 "$case/prepare.py"; then
        echo "FAIL  $case: its input could not be written"
        status=1
        continue
    fi
    output=$(python3 scripts/check_floorplan.py $(cat "$case/args"))
    code=$?
    if [ $code -ne 0 ] && grep -Eq "^[a-z_]+ +$item .* MISS\$" <<<"$output"; then
        echo "ok    $case: exit $code, $item missed"
    else
        echo "FAIL  $case: exit $code, no miss on $item"
        echo "$output"
        status=1
    fi
done
exit $status
