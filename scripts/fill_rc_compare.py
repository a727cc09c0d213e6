#!/usr/bin/env python3
"""Net capacitance of one design's SPEF without and with fill."""

import statistics
import sys


def net_caps(path):
    names = {}
    caps = {}
    unit = 1.0
    in_map = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                _, net, total = line.split()[:3]
                caps[names.get(net, net)] = float(total) * unit
    return caps


before = net_caps(sys.argv[1])
after = net_caps(sys.argv[2])
shared = sorted(set(before) & set(after))
if not shared:
    sys.exit("rc compare: no net in both files")

deltas = [after[net] - before[net] for net in shared]
ratios = [(after[net] - before[net]) / before[net] for net in shared if before[net] > 0]
ranked = sorted(deltas)
top = sorted(shared, key=lambda net: after[net] - before[net], reverse=True)


def share(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


total_before = sum(before[net] for net in shared)
total_after = sum(after[net] for net in shared)
print(f"nets                      {len(shared)}")
print(f"total capacitance (pF)    {total_before / 1e3:.2f} -> {total_after / 1e3:.2f} "
      f"(+{100 * (total_after - total_before) / total_before:.1f}%)")
print(f"added per net (fF)        median {statistics.median(deltas):.3f}, "
      f"90% {share(ranked, 0.9):.3f}, 99% {share(ranked, 0.99):.3f}, max {ranked[-1]:.3f}")
print(f"added per net (%)         median {100 * statistics.median(ratios):.1f}, "
      f"90% {100 * share(sorted(ratios), 0.9):.1f}, 99% {100 * share(sorted(ratios), 0.99):.1f}")
print(f"nets over +10%            {sum(1 for ratio in ratios if ratio > 0.10)}")
print("largest additions (fF):")
for net in top[:5]:
    print(f"  {net:60s} {before[net]:8.2f} -> {after[net]:8.2f}")
