#!/usr/bin/env python3
"""Hold the final layout of each level to the CI rules: no router DRC, wiring
or antenna fault, no unrouted net, no unconnected supply pin, legal placement,
no constraint that matches nothing, no unexpected check_setup finding, and no
negative slack that signoff/pending does not list."""

import argparse
import re
import sys
from pathlib import Path


def counts(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}: unparsed line: {line!r}")
        if words[0] == "stage":
            continue
        figures[words[0]] = float(words[1])
    if not figures:
        raise ValueError(f"{path}: empty")
    return figures


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def allowed(path):
    if not path.exists():
        return set()
    return {line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}


def findings(path):
    names = []
    for line in path.read_text().splitlines():
        if not line.strip() or re.match(r"^(Warning|Error): There (is|are) \d+ ", line):
            continue
        names.append(line.strip())
    return names


def check(level, build, pending):
    misses = []
    folder = build / level
    checks = counts(folder / "6_final.checks.txt")
    for name in ("wiring_faults", "antenna_violations", "route_drc_violations"):
        if name not in checks:
            misses.append(f"{name} missing from 6_final.checks.txt")
        elif checks[name] != 0:
            misses.append(f"{name} {checks[name]:.0f}")

    # The ECO top keeps the released top's list
    design = {"inari_trg_eco": "inari_trg"}.get(level, level)
    allow = allowed(Path("flow") / design / "gate_allow.txt")
    for mode in ("func", "shift"):
        gate = counts(folder / f"6_final.gate.{mode}.txt")
        for name in ("sdc_unmatched", "placement_faults", "unconnected_supply_pins", "unrouted_nets"):
            if name not in gate:
                misses.append(f"{mode}: {name} missing")
            elif gate[name] != 0:
                misses.append(f"{mode}: {name} {gate[name]:.0f}")
        for name in findings(folder / f"6_final.gate.{mode}.setup.txt"):
            if name not in allow:
                misses.append(f"{mode}: check_setup {name}")

    summary = counts(folder / "6_final.summary.txt")
    slacks = {k: v for k, v in summary.items() if re.match(r"(setup|hold)_(slow|fast)_wns_ns$", k)}
    if len(slacks) != 4:
        misses.append(f"slack figures missing from 6_final.summary.txt ({sorted(slacks)})")
    for name, value in sorted(slacks.items()):
        key = f"flow_{level}_{name.split('_')[0]}"
        if value < 0 and key not in pending:
            misses.append(f"{name} {value:.3f} not listed as {key}")
        print(f"{level:10s} {name:18s} {value:8.3f}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=["trg_tile", "inari_trg"])
    parser.add_argument("--build", default="build")
    args = parser.parse_args()
    pending = pending_keys(Path("signoff/pending"))
    total = 0
    for level in args.levels:
        try:
            misses = check(level, Path(args.build), pending)
        except (OSError, ValueError) as error:
            misses = [f"can't read: {error}"]
        for miss in misses:
            print(f"{level:10s} MISS {miss}")
        print(f"{level:10s} {'pass' if not misses else 'FAIL'}")
        total += len(misses)
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
