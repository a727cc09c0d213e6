#!/usr/bin/env python3
"""Clock insertion of the ECO's new registers against the released top's
registers, from the clock-insertion tables of the ECO top. A report: it
fails only when a table or one of the two groups is missing.

usage: eco_clock.py VIEWS_DIR RELEASED.txt
"""

import csv
import sys
from statistics import mean


def main():
    views, released_path = sys.argv[1:]
    released = {line.split()[0].strip("{}").replace("\\", "") for line in open(released_path) if line.strip()}
    misses = 0
    print(f"{'corner':6s} {'registers':10s} {'pins':>5s} {'min':>7s} {'mean':>7s} {'max':>7s}")
    for corner in ("slow", "fast"):
        rows = csv.reader(line for line in open(f"{views}/clock_insertion.{corner}.csv") if not line.startswith("#"))
        next(rows)
        groups = {"released": [], "new": []}
        for clock, group, pin, early, late in rows:
            if clock != "clk_core" or group != "register":
                continue
            name = pin.rsplit("/", 1)[0].replace("\\", "")
            groups["released" if name in released else "new"].append(float(late))
        for label, values in groups.items():
            if not values:
                print(f"eco clock: no {label} clk_core registers at {corner}")
                misses += 1
                continue
            print(f"{corner:6s} {label:10s} {len(values):5d} {min(values):7.3f} {mean(values):7.3f} {max(values):7.3f}")
        if groups["new"] and groups["released"]:
            print(f"{corner:6s} new max - released max {max(groups['new']) - max(groups['released']):+.3f} ns, "
                  f"new min - released min {min(groups['new']) - min(groups['released']):+.3f} ns")
    print("eco clock: " + ("pass" if not misses else "FAIL"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
