#!/usr/bin/env python3
"""Timing arcs of two views of one block compared: the largest difference of
any delay, transition or constraint table value, the tables that differ by
more than --note ns, and the arcs found in only one. Exits 1 when an arc is
missing or a value differs by more than --ns.

usage: lib_compare.py OLD.lib NEW.lib [--note 0.010] [--ns 0.050]
"""
import argparse
import re
import sys


def block_at(text, start):
    """The text inside the braces that open just before start."""
    depth, k = 1, start
    while depth and k < len(text):
        depth += {"{": 1, "}": -1}.get(text[k], 0)
        k += 1
    return text[start:k - 1]


def arcs(path):
    """Table values by pin, related pin, timing type and sense, table name."""
    text = open(path).read()
    found = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        body = block_at(text, pin.end())
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            block = block_at(body, timing.end())
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", block)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)\"?", block)
            sense = re.search(r"timing_sense\s*:\s*\"?([^\";]+)\"?", block)
            key_base = (pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "combinational",
                        sense.group(1) if sense else "")
            for table in re.finditer(r"(\w+)\s*\(\s*\w*\s*\)\s*\{[^{}]*?values\s*\(([^;]*)\)\s*;", block, re.S):
                values = [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", table.group(2))]
                key = key_base + (table.group(1),)
                copy = 0
                while key + (str(copy),) in found:
                    copy += 1
                found[key + (str(copy),)] = values
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--note", type=float, default=0.010)
    parser.add_argument("--ns", type=float, default=0.050)
    args = parser.parse_args()
    old, new = arcs(args.old), arcs(args.new)
    if not old or not new:
        print("lib compare: no timing table read")
        print("lib compare: FAIL")
        return 1
    missing = sorted(set(old) ^ set(new))
    worst, where = 0.0, None
    noted = []
    for key in sorted(set(old) & set(new)):
        if len(old[key]) != len(new[key]):
            missing.append(key)
            continue
        largest = max(abs(a - b) for a, b in zip(old[key], new[key]))
        if largest > args.note:
            noted.append((largest, key))
        if largest > worst:
            worst, where = largest, key
    print(f"lib compare: {len(old)} and {len(new)} tables, {len(missing)} in one view only or of another size")
    for key in missing[:10]:
        print(f"  only in one: {' '.join(key)}")
    if where:
        print(f"largest difference {worst * 1000:.1f} ps: pin {where[0]}, related {where[1]}, {where[2]} {where[3]} {where[4]}")
    else:
        print("largest difference 0 ps")
    for largest, key in sorted(noted, reverse=True):
        print(f"  over {args.note * 1000:.0f} ps: {largest * 1000:.1f} ps, pin {key[0]}, related {key[1]}, {key[2]} {key[3]} {key[4]}")
    ok = not missing and worst <= args.ns
    print(f"lib compare: {'PASS' if ok else 'FAIL'} (limit {args.ns * 1000:.0f} ps)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
