#!/usr/bin/env python3
"""Spare-cell groups of a routed level: where they go, and where they went.

plan: group centres that put every free row point within the reach of a
group, from the released DEF. map: the groups found in a spare build's DEF,
their cells and whether each is used, the largest distance from any row
point to the nearest group, and the released nets whose wiring changed.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy as np

SAMPLE_UM = 2.4
MACRO_MARGIN_UM = 5.0
SPARE_NAME = re.compile(r"^spare_(tile|top)_g(\d+)_(\w+)$")


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "inputs": [], "outputs": []}
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                macros[name]["inputs"].append(pin)
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                macros[name]["outputs"].append(pin)
            elif name and words[0] == "CLASS" and not pin:
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    """Rows, components, placement blockages and net wiring of a DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for m in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, nx, ny, sx, sy = m.groups()
        rows.append((float(x) / units, float(y) / units, int(nx) * float(sx) / units, m.group(0).split()[5], float(sx) / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        m = re.search(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if m:
            name, master, status, x, y, orient = m.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient, status)
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry and "+ SOFT" not in entry and "PARTIAL" not in entry:
                for m in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    blockages.append([float(v) / units for v in m.groups()])
    regions = []
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if section:
        for m in re.finditer(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            regions.append([float(v) / units for v in m.groups()])
    return {"text": text, "units": units, "die": die, "rows": rows, "components": components,
            "blockages": blockages, "regions": regions}


def net_wiring(text):
    """Each regular net's routing, as a sorted list of its statements."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit("no NETS section")
    wiring = {}
    for entry in section.group(1).split(";\n"):
        m = re.match(r"\s*-\s+(\S+)", entry)
        if not m:
            continue
        routed = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", entry, maxsplit=1)
        routes = ""
        if len(routed) > 1:
            routes = re.split(r"\n\s*\+ (?!ROUTED|FIXED|COVER)|\bNEW\b", routed[1])
            routes = "\n".join(sorted(" ".join(part.split()) for part in routes if part.strip()))
        wiring[m.group(1)] = routes
    return wiring


def pin_nets(text):
    """The signal net on each component pin: {component: {pin: net}}."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit("no NETS section")
    nets = defaultdict(dict)
    for entry in section.group(1).split(";\n"):
        m = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not m or re.search(r"\+ USE (POWER|GROUND)\b", entry):
            continue
        connections = re.split(r"\s\+\s", m.group(2), maxsplit=1)[0]
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            nets[component][pin] = m.group(1)
    return nets


def spare_states(design, macros):
    """Used or free, for each spare cell. A gate or flop is free while every
    input is on a tie net of its own group and no output is on a net. A tie
    cell is free while its output net reaches only spares of its own group."""
    nets = pin_nets(design["text"])
    loads = defaultdict(set)
    for component, pins in nets.items():
        for pin, net in pins.items():
            loads[net].add(component)
    states = {}
    for name, (master, *_) in design["components"].items():
        m = SPARE_NAME.match(name.replace("\\", ""))
        if not m:
            continue
        ties = re.compile(rf"^spare_{m.group(1)}_g{m.group(2)}_(lo|hi)_\d+$")
        own = re.compile(rf"^spare_{m.group(1)}_g{m.group(2)}_")
        info = macros.get(master, {"inputs": [], "outputs": []})
        pins = nets.get(name, {})
        if master in ("sg13g2_tielo", "sg13g2_tiehi"):
            driven = [pins[pin] for pin in info["outputs"] if pin in pins]
            free = all(ties.match(net) and all(own.match(c.replace("\\", "")) for c in loads[net]) for net in driven)
        else:
            free = (all(ties.match(pins.get(pin, "")) for pin in info["inputs"])
                    and not any(pin in pins for pin in info["outputs"]))
        states[name] = "free" if free else "used"
    return states


def exclusions(design, macros, keepout, margin=MACRO_MARGIN_UM):
    """Boxes where no group may stand: macros with a margin, placement
    blockages and the keep-out."""
    boxes = []
    for name, (master, x, y, orient, status) in design["components"].items():
        info = macros.get(master)
        if not info or info["class"] != "BLOCK":
            continue
        w, h = info["size"]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes.append((x - margin, y - margin, x + w + margin, y + h + margin))
    boxes.extend(tuple(b) for b in design["blockages"])
    if keepout > 0:
        x0, y0, x1, y1 = design["die"]
        boxes.append((x1 - keepout - margin, y1 - keepout - margin, x1, y1))
    return boxes


def row_points(design, boxes, row_height):
    """Sample points along the middle of every row, outside the boxes."""
    points = []
    for x0, y0, length, *_ in design["rows"]:
        xs = np.arange(x0 + SAMPLE_UM / 2, x0 + length, SAMPLE_UM)
        ys = np.full_like(xs, y0 + row_height / 2)
        keep = np.ones(len(xs), dtype=bool)
        for bx0, by0, bx1, by1 in boxes:
            if by0 <= ys[0] <= by1:
                keep &= ~((xs >= bx0) & (xs <= bx1))
        if keep.any():
            points.append(np.stack([xs[keep], ys[keep]], axis=1))
    if not points:
        raise SystemExit("no free row points")
    return np.concatenate(points)


def nearest_distance(points, centres):
    best = np.full(len(points), np.inf)
    for cx, cy in centres:
        best = np.minimum(best, np.abs(points[:, 0] - cx) + np.abs(points[:, 1] - cy))
    return best


def free_rectangles(design, boxes, row_height):
    """Free row segments, merged across rows of equal extent into rectangles."""
    closed, open_rects = [], {}
    for x0, y0, length, *_ in sorted(design["rows"], key=lambda r: (r[1], r[0])):
        yc = y0 + row_height / 2
        segments = [(x0, x0 + length)]
        for bx0, by0, bx1, by1 in boxes:
            if not by0 <= yc <= by1:
                continue
            cut = []
            for a, b in segments:
                if bx1 <= a or bx0 >= b:
                    cut.append((a, b))
                    continue
                if bx0 > a:
                    cut.append((a, bx0))
                if bx1 < b:
                    cut.append((bx1, b))
            segments = cut
        still = {}
        for a, b in segments:
            key = (round(a, 3), round(b, 3))
            rect = open_rects.pop(key, None)
            if rect and abs(rect[3] - y0) < 0.01:
                rect[3] = y0 + row_height
            else:
                if rect:
                    closed.append(rect)
                rect = [a, y0, b, y0 + row_height]
            still[key] = rect
        closed.extend(open_rects.values())
        open_rects = still
    closed.extend(open_rects.values())
    return sorted(closed, key=lambda r: -(r[2] - r[0]) * (r[3] - r[1]))


def lattice_points(rect, reach, ox, oy):
    """Points of the diamond lattice of spacing reach and offset (ox, oy)
    whose diamond meets the rectangle, clamped into it. Clamping into a box
    moves no point further from any point inside it."""
    x0, y0, x1, y1 = rect
    found = set()
    for n in range(int((y0 - oy) // reach) - 1, int((y1 - oy) // reach) + 2):
        for m in range(int((x0 - ox) // reach) - 2, int((x1 - ox) // reach) + 3):
            if (m + n) % 2:
                continue
            x, y = ox + m * reach, oy + n * reach
            if max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1) > reach:
                continue
            found.add((round(min(max(x, x0), x1), 2), round(min(max(y, y0), y1), 2)))
    return sorted(found)


def greedy_cover(points, candidates, reach):
    """Candidates taken in turn for the most points they bring within reach."""
    if not len(points):
        return []
    cover = np.stack([np.abs(points[:, 0] - cx) + np.abs(points[:, 1] - cy) <= reach for cx, cy in candidates])
    left = np.ones(len(points), dtype=bool)
    chosen = []
    while left.any():
        gain = cover[:, left].sum(axis=1)
        k = int(np.argmax(gain))
        if gain[k] == 0:
            return None
        chosen.append(candidates[k])
        left &= ~cover[k]
    return chosen


def plan(points, rectangles, reach):
    """Each free rectangle, largest first, gets the fewest lattice centres
    over a few lattice offsets that cover its row points; a centre that
    reaches no point left uncovered is dropped, and a point still left at
    the end gets a centre of its own."""
    covered = np.zeros(len(points), dtype=bool)
    centres = []
    for rect in rectangles:
        x0, y0, x1, y1 = rect
        inside = (points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1)
        todo = points[inside & ~covered]
        if not len(todo):
            continue
        best = None
        # A band narrower than the reach is best served by one line of
        # centres along its middle
        width, height = x1 - x0, y1 - y0
        short = min(width, height)
        if short / 2 < reach:
            step = 2 * (reach - short / 2)
            count = int(np.ceil(max(width, height) / step))
            if width >= height:
                line = [(round(min(x0 + step / 2 + k * step, x1), 2), round((y0 + y1) / 2, 2)) for k in range(count)]
            else:
                line = [(round((x0 + x1) / 2, 2), round(min(y0 + step / 2 + k * step, y1), 2)) for k in range(count)]
            best = greedy_cover(todo, line, reach)
        for ox in np.arange(0, 2 * reach, reach / 4):
            for oy in np.arange(0, reach, reach / 8):
                chosen = greedy_cover(todo, lattice_points(rect, reach, ox, oy), reach)
                if chosen is not None and (best is None or len(chosen) < len(best)):
                    best = chosen
        for cx, cy in best:
            near = np.abs(points[:, 0] - cx) + np.abs(points[:, 1] - cy) <= reach
            if (near & ~covered).any():
                centres.append((cx, cy))
                covered |= near
    while not covered.all():
        far = int(np.argmax(np.where(covered, -1.0, nearest_distance(points, centres))))
        centres.append(tuple(points[far]))
        covered |= np.abs(points[:, 0] - points[far, 0]) + np.abs(points[:, 1] - points[far, 1]) <= reach
    # Drop centres whose points the others cover, fewest own points first
    cover = np.stack([np.abs(points[:, 0] - cx) + np.abs(points[:, 1] - cy) <= reach for cx, cy in centres])
    keep = np.ones(len(centres), dtype=bool)
    counts = cover.sum(axis=0)
    for k in np.argsort(cover.sum(axis=1), kind="stable"):
        if (counts[cover[k]] > 1).all():
            keep[k] = False
            counts -= cover[k]
    centres = [c for c, kept in zip(centres, keep) if kept]
    return sorted(centres, key=lambda c: (round(c[1], 3), round(c[0], 3)))


def clock_wire_boxes(design, layers=("Metal1", "Metal2"), margin=1.0):
    """Boxes round the clock nets' wires and vias on the lowest layers: a spare
    there would take the access to a clock pin or push a clock wire aside."""
    text, units = design["text"], design["units"]
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    boxes = []
    for entry in section.group(1).split(";\n"):
        if "+ USE CLOCK" not in entry:
            continue
        routed = re.split(r"\+ ROUTED\b", entry, maxsplit=1)
        if len(routed) < 2:
            continue
        for statement in re.split(r"\bNEW\b", routed[1]):
            words = statement.split()
            if not words or words[0] not in layers:
                continue
            statement = re.sub(r"RECT\s*\([^)]*\)", "", statement)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", statement)
            if not points or "*" in points[0]:
                continue
            x0, y0 = float(points[0][0]) / units, float(points[0][1]) / units
            x1, y1 = x0, y0
            if len(points) > 1:
                x1 = x0 if points[1][0] == "*" else float(points[1][0]) / units
                y1 = y0 if points[1][1] == "*" else float(points[1][1]) / units
            boxes.append((min(x0, x1) - margin, min(y0, y1) - margin, max(x0, x1) + margin, max(y0, y1) + margin))
    return boxes


class FreeSites:
    """Free site gaps of each row: the row less placed cells (fill aside),
    macros with a margin, hard placement blockages, the keep-out and the
    stretch of a row that a region's edge cuts."""

    def __init__(self, design, macros, keepout, row_height):
        self.row_height = row_height
        self.rows = {}
        ybase = min(r[1] for r in design["rows"])
        self.ybase = ybase
        taken = defaultdict(list)
        for x0, y0, length, orient, step in design["rows"]:
            self.rows[round((y0 - ybase) / row_height)] = (x0, x0 + length, y0, orient, step)

        def take(x0, y0, x1, y1):
            first = max(0, int(np.floor((y0 - ybase) / row_height + 1e-6)))
            last = int(np.ceil((y1 - ybase) / row_height - 1e-6)) - 1
            for row in range(first, last + 1):
                taken[row].append((x0, x1))

        for name, (master, x, y, orient, status) in design["components"].items():
            info = macros.get(master)
            if info is None:
                raise SystemExit(f"no LEF for {master}")
            if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                continue
            w, h = info["size"]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            margin = MACRO_MARGIN_UM if info["class"] == "BLOCK" else 0.0
            take(x - margin, y - margin, x + w + margin, y + h + margin)
        for box in design["blockages"] + clock_wire_boxes(design):
            take(*box)
        if keepout > 0:
            x0, y0, x1, y1 = design["die"]
            take(x1 - keepout - 1.0, y1 - keepout - 1.0, x1, y1)
        for rx0, ry0, rx1, ry1 in design["regions"]:
            for edge in (ry0, ry1):
                for row, (x0, x1, y, orient, step) in self.rows.items():
                    if y + 1e-6 < edge < y + row_height - 1e-6:
                        taken[row].append((rx0, rx1))
        self.gaps = {}
        for row, (x0, x1, y, orient, step) in self.rows.items():
            gaps, start = [], x0
            for a, b in sorted(taken[row]) + [(x1, x1)]:
                if min(a, x1) > start:
                    gaps.append((start, min(a, x1)))
                start = max(start, b)
            self.gaps[row] = gaps

    def nearest(self, x, y, width):
        """Cheapest (cost, row, x) for a cell of this width centred near (x, y)."""
        best = None
        centre_row = int((y - self.ybase) // self.row_height)
        for dr in range(0, 200):
            if best and dr * self.row_height > best[0] + self.row_height:
                break
            for row in {centre_row - dr, centre_row + dr}:
                if row not in self.rows:
                    continue
                x0, x1, ry, orient, step = self.rows[row]
                dy = abs(ry + self.row_height / 2 - y)
                for a, b in self.gaps[row]:
                    if b - a < width - 1e-6:
                        continue
                    want = min(max(x - width / 2, a), b - width)
                    want = x0 + np.ceil((want - x0) / step - 1e-6) * step
                    if want + width > b + 1e-6:
                        continue
                    cost = abs(want + width / 2 - x) + dy
                    if best is None or cost < best[0]:
                        best = (cost, row, want)
        return best

    def take(self, row, x, width):
        gaps = self.gaps[row]
        for k, (a, b) in enumerate(gaps):
            if a - 1e-6 <= x and x + width <= b + 1e-6:
                gaps[k:k + 1] = [g for g in ((a, x), (x + width, b)) if g[1] - g[0] > 1e-6]
                return
        raise SystemExit("spare placement: taking a site that is not free")


def group_cells(name, mix, macros):
    """The group's cells, with tie cells for its inputs, eight to a tie."""
    cells, low, high = [], 0, 0
    for kind, master, count in mix:
        for k in range(count):
            cells.append((f"{name}_{kind}_{k}", master))
            for pin in macros[master]["inputs"]:
                if pin == "RESET_B":
                    high += 1
                else:
                    low += 1
    cells += [(f"{name}_tielo_{k}", "sg13g2_tielo") for k in range((low + 7) // 8)]
    cells += [(f"{name}_tiehi_{k}", "sg13g2_tiehi") for k in range((high + 7) // 8)]
    return cells


def place_group(sites, cells, macros, x, y, commit):
    """Widest cells first, each on the free place nearest (x, y)."""
    placed = []
    undo = []
    for name, master in sorted(cells, key=lambda c: -macros[c[1]]["size"][0]):
        width = macros[master]["size"][0]
        found = sites.nearest(x, y, width)
        if found is None:
            raise SystemExit(f"spare placement: no free place for {name}")
        cost, row, px = found
        sites.take(row, px, width)
        undo.append((row, px, width))
        x0, x1, ry, orient, step = sites.rows[row]
        placed.append((name, master, px, ry, orient, cost))
    if not commit:
        for row, px, width in undo:
            gaps = sites.gaps[row]
            gaps.append((px, px + width))
            gaps.sort()
            merged = []
            for a, b in gaps:
                if merged and abs(merged[-1][1] - a) < 1e-6:
                    merged[-1] = (merged[-1][0], b)
                else:
                    merged.append((a, b))
            sites.gaps[row] = merged
    return placed


def read_mix(path):
    mix = []
    for line in open(path):
        line = line.split("#")[0].split()
        if line:
            mix.append((line[0], line[1], int(line[2])))
    return mix


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["plan", "map"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True, choices=["trg_tile", "inari_trg"])
    parser.add_argument("--reach", type=float, required=True, help="largest distance to a group, um")
    parser.add_argument("--keepout", type=float, default=0.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--released", help="released DEF, for moved cells and rewired nets")
    parser.add_argument("--mix", help="group cell mix, to check each group's cells")
    parser.add_argument("--groups", type=int, help="planned group count")
    parser.add_argument("--patch-nets", help="map: name prefix of a metal-only fix's own new nets")
    parser.add_argument("--cells", help="plan: spare cells with their places")
    parser.add_argument("--margin", type=float, default=0.0, help="plan: reach kept back for a group's spread, um")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    row_height = 3.78
    boxes = exclusions(design, macros, args.keepout)
    points = row_points(design, boxes, row_height)
    xs = [r[0] for r in design["rows"]]
    ys = [r[1] for r in design["rows"]]
    core = (min(xs), min(ys), max(r[0] + r[2] for r in design["rows"]), max(ys) + row_height)
    tag = "tile" if args.level == "trg_tile" else "top"

    if args.mode == "plan":
        if not args.mix or not args.cells:
            raise SystemExit("plan needs --mix and --cells")
        mix = read_mix(args.mix)
        sites = FreeSites(design, macros, args.keepout, row_height)
        centres = plan(points, free_rectangles(design, boxes, row_height), args.reach - args.margin)
        shifts = [(0, 0)] + [(sx * d, sy * d) for d in (8, 16, 24, 32, 48)
                             for sx, sy in ((1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (1, -1), (-1, 1), (-1, -1))]
        groups = []
        while True:
            for x, y in centres[len(groups):]:
                name = f"spare_{tag}_g{len(groups):02d}"
                cells = group_cells(name, mix, macros)
                best = None
                for dx, dy in shifts:
                    trial = place_group(sites, cells, macros, x + dx, y + dy, commit=False)
                    spread = max(abs(c[2] + macros[c[1]]["size"][0] / 2 - x) + abs(c[3] + row_height / 2 - y)
                                 for c in trial)
                    if best is None or spread < best[0] - 1e-6:
                        best = (spread, dx, dy)
                    if spread <= 20.0:
                        break
                placed = place_group(sites, cells, macros, x + best[1], y + best[2], commit=True)
                cx = sum(c[2] + macros[c[1]]["size"][0] / 2 for c in placed) / len(placed)
                cy = sum(c[3] + row_height / 2 for c in placed) / len(placed)
                groups.append((name, cx, cy, best[0], placed))
            distance = nearest_distance(points, [(g[1], g[2]) for g in groups])
            far = int(np.argmax(distance))
            if distance[far] <= args.reach:
                break
            centres.append(tuple(points[far]))
        with open(args.out, "w") as out:
            out.write(f"# Spare groups of {args.level}: name, centre x and y (um), largest cell distance from the\n")
            out.write(f"# planned place (um); reach {args.reach:g} um; generated by scripts/spare_plan.py plan\n")
            for name, cx, cy, spread, placed in groups:
                out.write(f"{name} {cx:.2f} {cy:.2f} {spread:.1f}\n")
        with open(args.cells, "w") as out:
            out.write("# Spare cells: name, cell, x and y (um), orientation; generated by scripts/spare_plan.py plan\n")
            for name, cx, cy, spread, placed in groups:
                for cell, master, x, y, orient, cost in placed:
                    out.write(f"{cell} {master} {x:.2f} {y:.2f} {orient}\n")
        count = sum(len(g[4]) for g in groups)
        print(f"spare plan {args.level}: {len(groups)} groups, {count} cells, {len(points)} row points, "
              f"largest distance {distance.max():.1f} um (reach {args.reach:g} um, planned at "
              f"{args.reach - args.margin:g}), largest cell distance from its group's place "
              f"{max(g[3] for g in groups):.1f} um")
        return 0

    # Map of the spare build. A spare may stand beside a macro or the
    # keep-out, never in one.
    forbidden = exclusions(design, macros, args.keepout, margin=0.0)
    failures = []
    groups = defaultdict(list)
    for name, (master, x, y, orient, status) in design["components"].items():
        m = SPARE_NAME.match(name.replace("\\", ""))
        if not m:
            if name.startswith("spare"):
                failures.append(f"{name}: spare-like name outside the naming rule")
            continue
        if m.group(1) != tag:
            failures.append(f"{name}: spare of another level")
        w, h = macros.get(master, {"size": (0.0, 0.0)})["size"]
        groups[int(m.group(2))].append((name, master, x + w / 2, y + h / 2, status))
    if not groups:
        failures.append("no spare cell found")
    states = spare_states(design, macros)
    centres = []
    mix = read_mix(args.mix) if args.mix else None
    cells = Counter()
    spreads = []
    kinds = defaultdict(list)
    with open(args.out, "w") as out:
        out.write("# Spare map; generated by scripts/spare_plan.py map from the routed DEF\n")
        out.write("group,x_um,y_um,cells,cell,master,cell_x_um,cell_y_um,state\n")
        for k in sorted(groups):
            members = sorted(groups[k])
            cx = sum(c[2] for c in members) / len(members)
            cy = sum(c[3] for c in members) / len(members)
            centres.append((cx, cy))
            spread = max(abs(c[2] - cx) + abs(c[3] - cy) for c in members)
            for name, master, x, y, status in members:
                cells[master] += 1
                kinds[master].append((x, y))
                out.write(f"g{k:02d},{cx:.2f},{cy:.2f},{len(members)},{name},{master},{x:.2f},{y:.2f},{states[name]}\n")
                for bx0, by0, bx1, by1 in forbidden:
                    if bx0 < x < bx1 and by0 < y < by1:
                        failures.append(f"{name}: in a macro, a blockage or the keep-out "
                                        f"({bx0:.1f} {by0:.1f} {bx1:.1f} {by1:.1f})")
            spreads.append(spread)
            if mix:
                have = Counter(c[1] for c in members)
                for kind, master, count in mix:
                    if have[master] < count:
                        failures.append(f"group g{k:02d}: {have[master]} of {count} {master}")
    distance = nearest_distance(points, centres)
    far = int(np.argmax(distance))
    print(f"spare map {args.level}: {len(groups)} groups, {sum(cells.values())} cells")
    for master, count in sorted(cells.items()):
        print(f"  {master:20s} {count}")
    print(f"largest distance from a row point to a group: {distance[far]:.1f} um at "
          f"({points[far, 0]:.1f}, {points[far, 1]:.1f}), reach {args.reach:g} um")
    print(f"largest distance of a cell from its group's centre: {max(spreads):.1f} um")
    for master in sorted(kinds):
        print(f"largest distance from a row point to the nearest {master}: {nearest_distance(points, kinds[master]).max():.1f} um")

    # Used and free spares, with the distances over free spares as figures only
    used = Counter(m for n, m, *_ in (c for k in groups for c in groups[k]) if states[n] == "used")
    print(f"spare cells used: {sum(used.values())}, free: {sum(cells.values()) - sum(used.values())}")
    for master, count in sorted(cells.items()):
        print(f"  {master:20s} used {used[master]}, free {count - used[master]}")
    ties = ("sg13g2_tielo", "sg13g2_tiehi")
    open_centres = [centre for k, centre in zip(sorted(groups), centres)
                    if any(states[c[0]] == "free" and c[1] not in ties for c in groups[k])]
    if open_centres:
        print(f"largest distance from a row point to a group with a free spare: "
              f"{nearest_distance(points, open_centres).max():.1f} um (a figure; the reach check counts every group)")
    else:
        print("largest distance from a row point to a group with a free spare: none free")
    for master in sorted(kinds):
        free = [(x, y) for (name, m, x, y, status) in (c for k in groups for c in groups[k])
                if m == master and states[name] == "free"]
        figure = f"{nearest_distance(points, free).max():.1f} um" if free else "none free"
        print(f"  largest distance from a row point to the nearest free {master}: {figure}")

    if distance[far] > args.reach:
        failures.append(f"largest distance {distance[far]:.1f} um over the reach of {args.reach:g} um")
    if args.groups is not None and len(groups) != args.groups:
        failures.append(f"{len(groups)} groups, planned {args.groups}")

    if args.released:
        released = read_def(args.released)
        spacers = {m for m, info in macros.items() if m.startswith("sg13g2_fill") or m.startswith("sg13g2_decap")}
        kept = {n: c for n, c in released["components"].items() if c[0] not in spacers}
        moved = [n for n, c in kept.items() if n in design["components"] and design["components"][n][:4] != c[:4]]
        removed = [n for n in kept if n not in design["components"]]
        print(f"released cells moved or resized: {len(moved)}, removed: {len(removed)}")
        if moved or removed:
            failures.append(f"{len(moved)} released cells moved or resized, {len(removed)} removed")
        before = net_wiring(released["text"])
        after = net_wiring(design["text"])
        changed = sorted(n for n in before if n in after and before[n] != after[n])
        added = sorted(n for n in after if n not in before)
        print(f"nets added: {len(added)}, released nets with changed wiring: {len(changed)}")
        with open(args.out + ".nets", "w") as out:
            out.write("# Released nets whose wiring changed; generated by scripts/spare_plan.py map\n")
            out.writelines(n + "\n" for n in changed)
        strange = [n for n in added if not n.startswith(f"spare_{tag}_")
                   and not (args.patch_nets and n.startswith(args.patch_nets))]
        if strange:
            failures.append(f"{len(strange)} new nets other than tie nets, first {strange[0]}")

    for failure in failures:
        print("FAIL " + failure)
    print(f"spare map {args.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
