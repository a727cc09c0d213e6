#!/usr/bin/env bash
# The scan shift check on a copy of the 1.4 top whose u_cfg_core_reset bypass
# takes a constant 0 in test_mode (sign-off's mutant survivor 95). The copy
# must fail and the netlist as built must pass.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BYPASS_TEST_BUILD:-$root/build/checks/fix/bypass_bad}
top_build=${TOP_BUILD:-$root/build/inari_trg_fix}
tile_build=${TILE_BUILD:-$root/build/trg_tile_spare}
mkdir -p "$build/copy"

# Bad copy: the bypass input of the mux that follows the synchronizer tied low
python3 - "$top_build/6_final.v" "$build/copy/6_final.v" <<'PY' || { echo "bypass bad input: FAIL, no copy made"; exit 1; }
import re
import sys
text = open(sys.argv[1]).read()
cell = re.search(r"(sg13g2_mux2_\d+ \\fix_u_cfg_core_reset\.bypass\s*\(.*?\.A1\()([^)]*)(\))", text, re.S)
if not cell:
    sys.exit("no fix_u_cfg_core_reset.bypass mux with an A1 pin")
open(sys.argv[2], "w").write(text[:cell.start(2)] + "1'b0" + text[cell.end(2):])
print(f"bypass bad input: A1 of fix_u_cfg_core_reset.bypass moved from {cell.group(2).strip()} to 1'b0")
PY
cp "$top_build/spare_cells.txt" "$build/copy/"

status=0
if TOP_BUILD=$top_build TILE_BUILD=$tile_build SCAN_BUILD=$build/good \
    bash "$root/tests/scan/run.sh" inari_trg "$top_build/6_final.v" "$tile_build/6_final.v" > "$build/good.log" 2>&1; then
  echo "bypass bad input: netlist as built passes"
else
  echo "bypass bad input: FAIL, the netlist as built fails (log $build/good.log)"
  status=1
fi
if TOP_BUILD=$top_build TILE_BUILD=$tile_build SCAN_BUILD=$build/bad \
    bash "$root/tests/scan/run.sh" inari_trg "$build/copy/6_final.v" "$tile_build/6_final.v" > "$build/bad.log" 2>&1; then
  echo "bypass bad input: FAIL, the copy with the bypass tied low passes"
  status=1
else
  echo "bypass bad input: copy fails ($(grep -m 1 'scan_tb: FAIL' "$build/bad.log"))"
fi
[ $status -eq 0 ] && echo "bypass bad input: PASS" || echo "bypass bad input: FAIL"
exit $status
