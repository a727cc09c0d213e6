#!/usr/bin/env python3
"""Copies a DEF with one pin moved along its edge: move_pin.py IN.def OUT.def PIN DX_UM DY_UM"""

import re
import sys

source, target, pin, dx, dy = sys.argv[1:6]
with open(source) as handle:
    text = handle.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
start = text.index("\nPINS ")
end = text.index("\nEND PINS", start)
entry = re.search(rf"\n    - {re.escape(pin)} .*?;", text[start:end], re.S)
if entry is None:
    raise SystemExit(f"move pin: no pin {pin} in {source}")


def shift(match):
    x = int(match.group(2)) + round(float(dx) * units)
    y = int(match.group(3)) + round(float(dy) * units)
    return f"{match.group(1)} ( {x} {y} )"


moved, count = re.subn(r"(\+ (?:PLACED|FIXED|COVER)) \( (-?\d+) (-?\d+) \)", shift, entry.group(0))
if count == 0:
    raise SystemExit(f"move pin: {pin} has no placement")
at = start + entry.start()
with open(target, "w") as handle:
    handle.write(text[:at] + moved + text[at + len(entry.group(0)):])
print(f"move pin: {pin} moved by ({dx}, {dy}) um in {target}")
