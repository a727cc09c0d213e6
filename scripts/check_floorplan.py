#!/usr/bin/env python3
"""Holds the placed DEF of each level and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"
TILE = "trg_tile"
LOW_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
LOW_CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP PRE", "ENDCAP POST"}

TARGETS = {
    "trg_tile": {"utilization": 68.0, "chains": 4, "top_layer": "Metal5"},
    "inari_trg": {"utilization": 62.0, "chains": 8, "top_layer": "TopMetal1"},
}
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
KEEPOUT = 200.0
CHANNEL_MAX = 30.0
PIN_SIDES = [
    (re.compile(r"^smp_"), "west"),
    (re.compile(r"^(rd_|trig_out$)"), "east"),
    (re.compile(r"^(cfg_|clk_|rst_|scan_|test_mode$)"), "south"),
]


class Report:
    def __init__(self, level):
        self.level = level
        self.misses = 0

    def figure(self, name, value, target, ok):
        if not ok:
            self.misses += 1
        print(f"{self.level:10s} {name:24s} {value:>28s}   target {target:24s} {'ok' if ok else 'MISS'}")

    def fail(self, name, reason):
        self.figure(name, "-", reason, False)


def read_lef(paths):
    """Sizes, classes and pin directions of the macros, and cut layers of the vias."""
    macros = {}
    vias = {}
    for path in paths:
        name = None
        pin = None
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif words[0] == "VIA" and len(words) >= 2 and name is None:
                    via = words[1]
                    vias[via] = []
                elif via and words[0] == "LAYER":
                    vias[via].append(words[1].rstrip(";"))
                elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(w.rstrip(";") for w in words[1:]).strip()
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros, vias


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError("no DIEAREA")
    design["die"] = tuple(float(v) / scale for v in die.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * max(step_x, 1)) / scale, y / scale))
    design["rows"] = rows

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.lstrip("- ").split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        components[words[0]] = {
            "master": words[1],
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.lstrip("- ").split()[0]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layers = []
        for match in re.finditer(r"\+\s*LAYER\s+(\S+)\s*(?:MASK \d+\s*)?(?:SPACING \d+\s*)?"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            layers.append((match.group(1), tuple(int(v) / scale for v in match.groups()[1:])))
        pins[name] = {"at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
                      "shapes": layers}
    design["pins"] = pins

    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        kind = re.match(r"-\s*(LAYER\s+\S+|PLACEMENT)", statement)
        for match in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            box = tuple(int(v) / scale for v in match.groups())
            label = kind.group(1).split()[-1] if kind else "?"
            soft = "+ SOFT" in statement or "+ PARTIAL" in statement
            blockages.append((label, box, soft))
    design["blockages"] = blockages

    vias = {}
    for statement in statements(text, "VIAS"):
        name = statement.lstrip("- ").split()[0]
        found = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        vias[name] = list(found.groups()) if found else re.findall(r"\+\s*RECT\s+(\S+)", statement)
    design["vias"] = vias

    design["wires"] = []
    design["connections"] = {}
    for section in ("SPECIALNETS", "NETS"):
        for statement in statements(text, section):
            net = statement.lstrip("- ").split()[0]
            if section == "NETS":
                design["connections"][net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            for route in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", statement)[1:]:
                design["wires"].extend(route_shapes(route, scale))
    return design


def route_shapes(route, scale):
    """Boxes of one routed path: (layer or via, box)."""
    words = route.replace("(", " ( ").replace(")", " ) ").split()
    if not words:
        return []
    layer = words[0]
    width = 0.0
    index = 1
    if index < len(words) and re.fullmatch(r"\d+", words[index]):
        width = int(words[index]) / scale
        index += 1
    shapes = []
    points = []
    last = None
    while index < len(words):
        word = words[index]
        if word == "(":
            x, y = words[index + 1], words[index + 2]
            index += 3
            while words[index] != ")":
                index += 1
            index += 1
            px = last[0] if x == "*" else int(x) / scale
            py = last[1] if y == "*" else int(y) / scale
            last = (px, py)
            points.append(last)
        elif word in ("+", ";") or word.startswith("SHAPE") or word in ("STRIPE", "FOLLOWPIN", "RING", "COREWIRE",
                                                                         "BLOCKWIRE", "PADRING", "IOWIRE", "MASK"):
            index += 1
        elif last is not None and re.fullmatch(r"[A-Za-z_][\w\[\]$.!-]*", word) and word != "RECT":
            shapes.append((word, (last[0], last[1], last[0], last[1]), "via"))
            index += 1
        else:
            index += 1
    half = width / 2
    for start, end in zip(points, points[1:]):
        shapes.append((layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                               max(start[0], end[0]) + half, max(start[1], end[1]) + half), "wire"))
    if len(points) == 1 and width:
        shapes.append((layer, (points[0][0] - half, points[0][1] - half, points[0][0] + half, points[0][1] + half), "wire"))
    return shapes


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def inside(a, b):
    """True where box a has area in the open interior of box b."""
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and \
        outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def side_of(point, die, tolerance=1.0):
    x, y = point
    if abs(x - die[0]) <= tolerance:
        return "west"
    if abs(x - die[2]) <= tolerance:
        return "east"
    if abs(y - die[1]) <= tolerance:
        return "south"
    if abs(y - die[3]) <= tolerance:
        return "north"
    return "inside"


def shape_layers(name, kind, design_vias, lef_vias):
    if kind == "wire":
        return [name]
    return design_vias.get(name) or lef_vias.get(name) or [name]


def check_utilization(report, level, design, macros, name="utilization_pct", held=True, placed=True):
    rows = design["rows"]
    if not rows:
        report.fail(name, "no rows in the DEF")
        return
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[3] for r in rows) + 3.78)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    blocked = 0.0
    for component in design["components"].values():
        master = macros.get(component["master"])
        unplaced = component["at"] is None and (placed or master is None or master["class"].startswith("BLOCK"))
        if master is None or unplaced:
            report.fail(name, f"{component['master']} unplaced or not in the LEFs")
            return
        if master["class"] in PHYSICAL_CLASSES:
            continue
        area = master["size"][0] * master["size"][1]
        if component["master"] == TILE:
            blocked += overlap(box_of(component, macros), core)
        else:
            cells += area
    if level == "inari_trg":
        die = design["die"]
        keepout = (die[2] - KEEPOUT, die[3] - KEEPOUT, die[2], die[3])
        blocked += overlap(keepout, core)
    free = core_area - blocked
    utilization = 100.0 * cells / free
    target = TARGETS[level]["utilization"]
    if not held:
        report.figure(name, f"{utilization:.1f} ({cells:.0f}/{free:.0f} um2)", "none, repair buffers", True)
        return
    report.figure(name, f"{utilization:.1f} ({cells:.0f}/{free:.0f} um2)",
                  f"{target:.0f} +- {UTILIZATION_TOLERANCE:.0f}",
                  abs(utilization - target) <= UTILIZATION_TOLERANCE)


def check_pins(report, level, design, macros):
    die = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        if name in ("VDD", "VSS"):
            continue
        base = name.split("[")[0]
        want = "south" if level == "trg_tile" else None
        for pattern, side in PIN_SIDES:
            if level == "inari_trg" and pattern.search(base):
                want = side
        if want is None:
            wrong.append(f"{name} has no side")
            continue
        side = side_of(pin["at"], die)
        if side != want:
            wrong.append(f"{name} {side}")
    total = len([n for n in design["pins"] if n not in ("VDD", "VSS")])
    report.figure("pin_sides", f"{total - len(wrong)} of {total} right", "all", not wrong)
    for line in wrong[:10]:
        print(f"{'':10s}   pin {line}")


def check_layers(report, level, design, settings, lef_vias):
    top = TARGETS[level]["top_layer"]
    configured = settings.get("max_routing_layer", "unset")
    report.figure("max_routing_layer", configured, top, configured == top)
    allowed = LAYER_ORDER[:LAYER_ORDER.index(top) + 1]
    above = LAYER_ORDER[LAYER_ORDER.index(top) + 1:]
    above_cuts = {"TopMetal1": ["TopVia1", "TopVia2"], "TopMetal2": ["TopVia2"]}
    forbidden = set(above) | {cut for layer in above for cut in above_cuts.get(layer, [])}
    found = 0
    for name, box, kind in design["wires"]:
        if set(shape_layers(name, kind, design["vias"], lef_vias)) & forbidden:
            found += 1
    for pin in design["pins"].values():
        found += sum(1 for layer, _ in pin["shapes"] if layer in forbidden)
    report.figure("shapes_above_top_layer", str(found), f"0 above {allowed[-1]}", found == 0)


def check_keepout(report, design, macros, lef_vias):
    die = design["die"]
    keepout = (die[2] - KEEPOUT, die[3] - KEEPOUT, die[2], die[3])
    cells = [name for name, c in design["components"].items()
             if c["at"] is not None and c["master"] in macros and inside(box_of(c, macros), keepout)]
    report.figure("keepout_cells", str(len(cells)), "0", not cells)
    for name in cells[:5]:
        print(f"{'':10s}   cell {name}")
    low = set(LOW_METALS) | set(LOW_CUTS)
    wires = 0
    for name, box, kind in design["wires"]:
        if set(shape_layers(name, kind, design["vias"], lef_vias)) & low and inside(box, keepout):
            wires += 1
    report.figure("keepout_wires", str(wires), "0 on Metal1-Metal5", wires == 0)
    pins = [name for name, pin in design["pins"].items()
            if any(layer in low and inside(box, keepout) for layer, box in
                   [(l, (b[0] + pin["at"][0], b[1] + pin["at"][1], b[2] + pin["at"][0], b[3] + pin["at"][1]))
                    for l, b in pin["shapes"]] if pin["at"])]
    report.figure("keepout_pins", str(len(pins)), "0", not pins)
    placement = any(kind == "PLACEMENT" and not soft and covers(box, keepout)
                    for kind, box, soft in design["blockages"])
    report.figure("keepout_placement_block", "yes" if placement else "no", "yes", placement)
    missing = [layer for layer in LOW_METALS
               if not any(kind == layer and covers(box, keepout) for kind, box, _ in design["blockages"])]
    report.figure("keepout_routing_block", "Metal1-Metal5" if not missing else "none on " + " ".join(missing),
                  "Metal1-Metal5", not missing)


def keepout_region(die):
    """The keep-out box and the L-shaped remainder of the outline, in nanometres."""
    import klayout.db as db
    width, height = round(die[2] * 1000), round(die[3] * 1000)
    size = round(KEEPOUT * 1000)
    corner = db.Box(width - size, height - size, width, height)
    return db.Region(corner), db.Region(db.Box(0, 0, width, height)) - db.Region(corner)


def lef_shapes(path, macro):
    """Pin and obstruction shapes of one macro of a LEF: (layer, kind, polygon in nm)."""
    import klayout.db as db
    shapes = []
    size = None
    inside = False
    kind = layer = None
    with open(path) as handle:
        text = handle.read()
    for statement in re.split(r";|\n(?=\s*[A-Z])", text):
        words = statement.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            kind = "pin " + words[1]
        elif words[0] == "OBS":
            kind = "obstruction"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and kind:
            values = [round(float(v) * 1000) for v in words[1:] if not v.startswith("MASK")]
            points = [db.Point(values[i], values[i + 1]) for i in range(0, len(values) - 1, 2)]
            if words[0] == "RECT":
                polygon = db.Polygon(db.Box(points[0], points[1]))
            else:
                polygon = db.Polygon(points)
            shapes.append((layer, kind, polygon))
    return size, shapes


def check_abstract_keepout(report, path, die):
    """The top's LEF: nothing on a kept-out layer inside the corner, and an L-shaped OVERLAP outline."""
    import klayout.db as db
    corner, remainder = keepout_region(die)
    kept_out = set(LOW_METALS + LOW_CUTS + ["TopMetal1"])
    try:
        size, shapes = lef_shapes(path, "inari_trg")
    except (OSError, ValueError, IndexError) as error:
        report.fail("keepout_lef_shapes", f"can't read {path}: {error}")
        return
    if size is None or not shapes:
        report.fail("keepout_lef_shapes", f"no macro inari_trg with shapes in {path}")
        return
    print(f"{'':10s} {'abstract':24s} {path}")
    hits = [(layer, kind) for layer, kind, polygon in shapes
            if layer in kept_out and not (db.Region(polygon) & corner).is_empty()]
    for layer, kind in hits[:5]:
        print(f"{'':10s} {'':24s} in the keep-out: {kind} on {layer}")
    report.figure("keepout_lef_shapes", str(len(hits)), "0 on Metal1-TopMetal1", not hits)
    outline = db.Region([polygon for layer, kind, polygon in shapes if layer == "OVERLAP"])
    exact = not outline.is_empty() and (outline ^ remainder).is_empty()
    report.figure("keepout_lef_overlap", "L-shaped, corner free" if exact else
                  ("none" if outline.is_empty() else "not the outline less the corner"),
                  "outline less the corner", exact)


def gds_layers(names):
    """GDS layer numbers of the named layers, every datatype, from the platform's map."""
    numbers = defaultdict(set)
    with open(f"{PLATFORM}/sg13g2.map") as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and not words[0].startswith("#") and words[0] in names:
                numbers[words[0]].add(int(words[2]))
    return numbers


def check_gds_keepout(report, path, die):
    """The top's merged GDS: no cell and no shape on Metal1-TopMetal1 or their vias inside the corner."""
    import klayout.db as db
    corner, _ = keepout_region(die)
    names = LOW_METALS + LOW_CUTS + ["TopMetal1"]
    layout = db.Layout()
    try:
        layout.read(path)
        numbers = gds_layers(names)
    except (OSError, RuntimeError) as error:
        report.fail("keepout_gds_shapes", f"can't read {path}: {error}")
        return
    missing = [name for name in names if name not in numbers]
    top = layout.cell("inari_trg")
    if top is None or missing:
        report.fail("keepout_gds_shapes", f"no cell inari_trg in {path}" if top is None else
                    "no layer number for " + " ".join(missing))
        return
    print(f"{'':10s} {'gds':24s} {path}")
    scale = 1.0 / (layout.dbu * 1000)
    area = db.Box(*(round(v * scale) for v in (corner.bbox().left, corner.bbox().bottom,
                                               corner.bbox().right, corner.bbox().top)))
    region = db.Region(area)
    cells = [instance for instance in top.each_overlapping_inst(area)
             if not (db.Region(instance.bbox()) & region).is_empty()]
    for instance in cells[:5]:
        print(f"{'':10s} {'':24s} in the keep-out: cell {instance.cell.name}")
    report.figure("keepout_gds_cells", str(len(cells)), "0", not cells)
    hits = defaultdict(int)
    for info in layout.layer_infos():
        name = next((n for n in names if info.layer in numbers[n]), None)
        if name is None:
            continue
        shapes = db.Region(top.begin_shapes_rec_overlapping(layout.layer(info), area)) & region
        if not shapes.is_empty():
            hits[name] += shapes.count()
    for name, count in hits.items():
        print(f"{'':10s} {'':24s} in the keep-out: {count} shapes on {name}")
    report.figure("keepout_gds_shapes", str(sum(hits.values())), "0 on Metal1-TopMetal1", not hits)


def check_macros(report, design, macros):
    srams = [c for c in design["components"].values() if c["master"] == SRAM and c["at"]]
    rows = defaultdict(list)
    for sram in srams:
        rows[round(sram["at"][1], 1)].append(sram["orient"])
    heights = sorted(rows)
    ok = len(srams) == 8 and len(heights) == 2 and all(len(rows[h]) == 4 for h in heights) \
        and all(o == "FS" for o in rows[heights[0]]) and all(o == "N" for o in rows[heights[-1]])
    text = " / ".join(f"{','.join(sorted(set(rows[h])))} x{len(rows[h])}" for h in heights) or "none"
    report.figure("sram_rows", f"lower {text} upper" if heights else text, "lower FS x4 / N x4 upper", ok)

    tiles = sorted((box_of(c, macros) for c in design["components"].values() if c["master"] == TILE and c["at"]),
                   key=lambda b: b[0])
    if len(tiles) != 4:
        report.fail("tile_channels_um", f"4 tiles, found {len(tiles)}")
        return
    gaps = [right[0] - left[2] for left, right in zip(tiles, tiles[1:])]
    aligned = len({round(t[1], 3) for t in tiles}) == 1
    orients = {c["orient"] for c in design["components"].values() if c["master"] == TILE}
    report.figure("tile_channels_um", " ".join(f"{g:.1f}" for g in gaps), f"0 to {CHANNEL_MAX:.0f}, one row",
                  aligned and all(0 <= g <= CHANNEL_MAX for g in gaps))
    report.figure("tile_orientation", ",".join(sorted(orients)), "N (pins south)", orients == {"N"})


def check_aspect(report, design):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.figure("aspect", f"{aspect:.3f} ({width:.1f} x {height:.1f})", f"{ASPECT} +- {ASPECT_TOLERANCE}",
                  abs(aspect - ASPECT) <= ASPECT_TOLERANCE)


def check_scan(report, level, design, macros):
    """Traces each chain from a scan_in port through scan data pins, lockup latches, buffers and tiles."""
    pin_net = {}
    for net, ends in design["connections"].items():
        for instance, pin in ends:
            pin_net[(instance, pin)] = net
    masters = {name: c["master"] for name, c in design["components"].items()}

    def next_net(instance, pin):
        master = masters.get(instance, "")
        if pin == "SCD":
            return pin_net.get((instance, "Q"))
        if master == TILE and pin.startswith("scan_in"):
            return pin_net.get((instance, pin.replace("scan_in", "scan_out")))
        if re.match(r"sg13g2_dll", master) and pin == "D":
            return pin_net.get((instance, "Q"))
        if re.match(r"sg13g2_(buf|dlygate|inv)", master) and pin == "A":
            outputs = [p for p, d in macros.get(master, {}).get("pins", {}).items() if d == "OUTPUT"]
            return pin_net.get((instance, outputs[0])) if outputs else None
        return None

    complete = 0
    longest = 0
    chains = sorted((n for n in design["pins"] if n.startswith("scan_in")), key=lambda n: int(re.sub(r"\D", "", n) or 0))
    for start in chains:
        # Depth first from the port: a buffered scan net fans out to its next
        # flop and to other loads, so every branch is tried, scan pins first
        first = pin_net.get(("PIN", start))
        flops = {first: 0}
        stack = [first] if first else []
        reached = False
        lengths = 0
        while stack:
            net = stack.pop()
            ends = design["connections"].get(net, [])
            if any(i == "PIN" and p.startswith("scan_out") for i, p in ends):
                reached = True
                lengths = flops[net]
                break
            forward = [(i, p) for i, p in ends if i != "PIN" and next_net(i, p)]
            forward.sort(key=lambda end: end[1] == "SCD" or masters.get(end[0]) == TILE
                         or bool(re.match(r"sg13g2_dll", masters.get(end[0], ""))))
            for instance, pin in forward:
                following = next_net(instance, pin)
                if following not in flops:
                    flops[following] = flops[net] + (pin == "SCD")
                    stack.append(following)
        complete += reached
        longest = max(longest, lengths)
    want = TARGETS[level]["chains"]
    report.figure("scan_chains", f"{complete} of {len(chains)} reach scan_out ({longest} flops)", f"{want} chains",
                  complete == want and len(chains) == want)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", choices=list(TARGETS),
                        help="level to check (default: both)")
    parser.add_argument("--def", dest="def_file", help="final DEF (default 6_final.def of TILE_BUILD for the "
                        "tile and of TOP_BUILD for the top, which are build/trg_tile and build/inari_trg "
                        "unless set)")
    parser.add_argument("--start-def", help="floorplan DEF whose utilization is held to the target "
                        "(default 2_floorplan.def of the same folder, or --def when that is given)")
    parser.add_argument("--settings", help="flow settings (default flow/LEVEL/config.tcl)")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF (default: kit, SRAM and "
                        "TILE_BUILD/trg_tile.lef)")
    parser.add_argument("--final", action="store_true",
                        help="also hold the top's abstract LEF and final GDS to the keep-out")
    parser.add_argument("--abstract", help="top's abstract LEF (default TOP_BUILD/inari_trg.lef)")
    parser.add_argument("--gds", help="top's final GDS (default TOP_BUILD/6_final.gds)")
    args = parser.parse_args()
    levels = args.level or list(TARGETS)
    if (args.def_file or args.settings) and len(levels) != 1:
        parser.error("--def and --settings need exactly one --level")

    top_build = os.environ.get("TOP_BUILD", "build/inari_trg")
    tile_build = os.environ.get("TILE_BUILD", "build/trg_tile")
    level_builds = {"trg_tile": tile_build, "inari_trg": top_build}
    misses = 0
    for level in levels:
        report = Report(level)
        def_file = args.def_file or f"{level_builds[level]}/6_final.def"
        settings_file = args.settings or f"flow/{level}/config.tcl"
        lefs = [f"{PLATFORM}/lef/sg13g2_tech.lef", f"{PLATFORM}/lef/sg13g2_stdcell.lef", f"{PLATFORM}/lef/{SRAM}.lef"]
        if level == "inari_trg" and not args.lef:
            lefs.append(f"{tile_build}/trg_tile.lef")
        lefs += args.lef
        try:
            macros, lef_vias = read_lef(lefs)
            design = read_def(def_file)
            settings = read_settings(settings_file)
        except (OSError, ValueError) as error:
            report.fail("inputs", f"can't read: {error}")
            misses += report.misses
            continue
        print(f"{level:10s} {'def':24s} {def_file}")
        # The targets are where a level starts: its floorplan with scan flops in.
        # Placement adds repair buffers, which are reported and not held.
        start_file = args.start_def or (def_file if args.def_file else f"{level_builds[level]}/2_floorplan.def")
        try:
            start = design if start_file == def_file else read_def(start_file)
        except (OSError, ValueError) as error:
            report.fail("utilization_pct", f"can't read: {error}")
        else:
            check_utilization(report, level, start, macros, placed=start is design)
        if start_file != def_file:
            check_utilization(report, level, design, macros, "placed_utilization_pct", held=False)
        check_pins(report, level, design, macros)
        check_layers(report, level, design, settings, lef_vias)
        if level == "inari_trg":
            check_aspect(report, design)
            check_keepout(report, design, macros, lef_vias)
            if args.final or args.abstract or args.gds:
                check_abstract_keepout(report, args.abstract or f"{top_build}/inari_trg.lef", design["die"])
                check_gds_keepout(report, args.gds or f"{top_build}/6_final.gds", design["die"])
            check_macros(report, design, macros)
        check_scan(report, level, design, macros)
        misses += report.misses
    print(f"floorplan check: {'FAIL' if misses else 'PASS'}, {misses} miss{'es' if misses != 1 else ''}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
