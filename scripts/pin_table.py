#!/usr/bin/env python3
"""Pin table and pin placement commands of a routed level, from its DEF"""

import csv
import difflib
import io
import os
import re
import subprocess
import sys

# Interface of each port, by level, as doc/interface.rst groups them
INTERFACES = {
    "inari_trg": [
        (r"smp_data", "sample inputs"),
        (r"trig_out", "trigger"),
        (r"rd_(data|valid|first|ready)", "readout"),
        (r"cfg_\w+", "configuration"),
        (r"(clk|rst)_(core|cfg)(_n)?", "clocks and resets"),
        (r"scan_\w+|test_mode", "test and scan"),
        (r"VDD|VSS", "supplies"),
    ],
    "trg_tile": [
        (r"smp_in|coef_in|thr_in|apply_in|trig_local", "tile-to-top"),
        (r"clk_core|rst_core_n", "clocks and resets"),
        (r"scan_\w+|test_mode", "test and scan"),
        (r"VDD|VSS", "supplies"),
    ],
}
ORDER = ["sample inputs", "trigger", "readout", "configuration", "tile-to-top",
         "clocks and resets", "test and scan", "supplies"]


def read_pins(path):
    """Die area and pins of a DEF: name, direction, use, and shapes in um."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    start = text.index("\nPINS ")
    section = text[start:text.index("\nEND PINS", start)]
    pins = []
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()
        use = re.search(r"\+ USE (\w+)", entry).group(1).lower()
        shapes = []
        # A port lists its layer rectangles, relative to the point that follows
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if place.group(3) != "N":
                raise SystemExit(f"pin table: {name} has orientation {place.group(3)}, only N is read")
            x0, y0 = float(place.group(1)), float(place.group(2))
            for layer, *box in re.findall(
                    r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                left, bottom, right, top = (float(value) for value in box)
                shapes.append((layer, (x0 + left) / units, (y0 + bottom) / units,
                               (x0 + right) / units, (y0 + top) / units))
        pins.append({"name": name, "direction": direction, "use": use, "shapes": shapes})
    return die, pins


def edge_of(shape, die):
    _, left, bottom, right, top = shape
    edges = []
    if bottom <= die[1]:
        edges.append("south")
    if top >= die[3]:
        edges.append("north")
    if left <= die[0]:
        edges.append("west")
    if right >= die[2]:
        edges.append("east")
    return "+".join(edges) if edges else "inside"


def interface_of(level, name):
    base = name.split("[")[0]
    for pattern, interface in INTERFACES[level]:
        if re.fullmatch(pattern, base):
            return interface
    raise SystemExit(f"pin table: port {name} belongs to no interface")


def bit_key(name):
    base, _, index = name.partition("[")
    return (base, int(index.rstrip("]")) if index else -1)


def table_rows(level, die, pins):
    rows = []
    for pin in pins:
        # Supplies are given by the box round their straps
        layers = sorted({shape[0] for shape in pin["shapes"]})
        layer = "+".join(layers)
        left = min(shape[1] for shape in pin["shapes"])
        bottom = min(shape[2] for shape in pin["shapes"])
        right = max(shape[3] for shape in pin["shapes"])
        top = max(shape[4] for shape in pin["shapes"])
        edges = {edge_of(shape, die) for shape in pin["shapes"]}
        rows.append({
            "name": pin["name"],
            "direction": pin["direction"],
            "edge": edges.pop() if len(pin["shapes"]) == 1 else "straps",
            "layer": layer,
            "x_um": (left + right) / 2,
            "y_um": (bottom + top) / 2,
            "width_um": right - left,
            "height_um": top - bottom,
            "shapes": len(pin["shapes"]),
            "interface": interface_of(level, pin["name"]),
        })
    rows.sort(key=lambda row: (ORDER.index(row["interface"]), bit_key(row["name"])))
    return rows


def rst_table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def bus_name(names):
    """cfg_addr[0] to cfg_addr[15] as cfg_addr[15:0]; other names as they are."""
    groups = {}
    for name in names:
        base, index = bit_key(name)
        groups.setdefault(base, []).append(index)
    parts = []
    for base, indices in groups.items():
        if indices == [-1]:
            parts.append(base)
        else:
            parts.append(f"{base}[{max(indices)}:{min(indices)}]")
    return ", ".join(parts)


def summary_rows(rows):
    """Pins of each interface on each edge: count, layer, stretch and pitch."""
    groups = {}
    for row in rows:
        if row["interface"] == "supplies":
            continue
        groups.setdefault((row["interface"], row["edge"], row["layer"]), []).append(row)
    summary = []
    for (interface, edge, layer), members in groups.items():
        along = sorted(row["x_um"] if edge in ("south", "north") else row["y_um"] for row in members)
        steps = sorted({round(b - a, 3) for a, b in zip(along, along[1:])})
        pitch = "" if not steps else (f"{steps[0]:.2f}" if len(steps) == 1 else f"{steps[0]:.2f} to {steps[-1]:.2f}")
        summary.append([interface, bus_name(row["name"] for row in members), edge, layer,
                        len(members), f"{along[0]:.2f} to {along[-1]:.2f}", pitch])
    return summary


def table_files(level, def_path, made):
    """Text of the CSV, the table for the documents and the pin placement commands,
    and the rows they were made from."""
    die, pins = read_pins(def_path)
    rows = table_rows(level, die, pins)
    files = {}

    # CSV
    fields = ["name", "direction", "edge", "layer", "x_um", "y_um", "width_um", "height_um",
              "shapes", "interface"]
    text = io.StringIO()
    text.write(f"# {made}\n")
    writer = csv.writer(text)
    writer.writerow(fields)
    for row in rows:
        writer.writerow([f"{row[field]:.3f}" if isinstance(row[field], float) else row[field]
                         for field in fields])
    files[f"{level}_pins.csv"] = text.getvalue()

    # Table for the documents
    title = f"{level} pins"
    lines = [f".. {made}", "", title, "=" * len(title), "",
             f"Die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um. Centres and sizes in um. "
             "Supplies give the box round their straps and the number of straps.", ""]
    lines += rst_table(["Interface", "Ports", "Edge", "Layer", "Pins", "From, to (um)", "Pitch (um)"],
                       summary_rows(rows))
    lines.append("")
    lines += rst_table(["Name", "Dir", "Edge", "Layer", "x", "y", "Width x height", "Shapes", "Interface"],
                       [[row["name"].replace("[", r"\[").replace("]", r"\]"), row["direction"],
                         row["edge"], row["layer"], f"{row['x_um']:.3f}", f"{row['y_um']:.3f}",
                         f"{row['width_um']:.2f} x {row['height_um']:.2f}", row["shapes"],
                         row["interface"]] for row in rows])
    files[f"{level}_pins.rst"] = "\n".join(lines) + "\n"

    # Pin placement commands; the supplies come from the power grid script.
    # A pin that touches the die edge is forced onto it, so a floorplan of the
    # same outline gets the same shape.
    lines = [f"# {made}", f"# {sum(row['interface'] != 'supplies' for row in rows)} signal pins of {level}"]
    interface = None
    for row in rows:
        if row["interface"] == "supplies":
            continue
        if row["interface"] != interface:
            interface = row["interface"]
            lines += ["", f"# {interface.capitalize()}"]
        force = "" if row["edge"] == "inside" else " -force_to_die_boundary"
        lines.append(f"place_pin -pin_name {{{row['name']}}} -layer {row['layer']} "
                     f"-location {{{row['x_um']:.3f} {row['y_um']:.3f}}} "
                     f"-pin_size {{{row['width_um']:.3f} {row['height_um']:.3f}}}{force}")
    files[f"{level}_pins.tcl"] = "\n".join(lines) + "\n"
    return files, rows


def write_outputs(level, def_path, out_dir):
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True, check=True).stdout.strip()
    files, rows = table_files(level, def_path, f"made by scripts/pin_table.py from {def_path}, commit {commit}")
    os.makedirs(out_dir, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(out_dir, name), "w", newline="") as handle:
            handle.write(text)
    print(f"pin table: {len(rows)} pins of {level} from {def_path} into {out_dir}")


def show(value):
    return f"{value:.3f}" if isinstance(value, float) else str(value)


def compare(level, reference_path, candidate_path):
    """The candidate's pin table must equal the reference's in every file but
    the header line, which names the DEF and the commit."""
    reference, reference_rows = table_files(level, reference_path, "")
    candidate, candidate_rows = table_files(level, candidate_path, "")
    before = {row["name"]: row for row in reference_rows}
    after = {row["name"]: row for row in candidate_rows}
    pins = 0
    for name in sorted(set(before) | set(after), key=bit_key):
        if name not in after:
            print(f"pin compare: {name} missing")
        elif name not in before:
            print(f"pin compare: {name} is new")
        elif before[name] != after[name]:
            changes = [f"{key} {show(before[name][key])} to {show(after[name][key])}"
                       for key in before[name] if before[name][key] != after[name][key]]
            print(f"pin compare: {name} " + ", ".join(changes))
        else:
            continue
        pins += 1
    lines = 0
    for name in reference:
        changed = [line for line in difflib.unified_diff(reference[name].splitlines(), candidate[name].splitlines(),
                                                         n=0, lineterm="")
                   if line[:1] in "+-" and line[:3] not in ("+++", "---")]
        lines += len(changed)
        for line in changed[:6]:
            print(f"pin compare: {name} {line}")
    print(f"pin compare: {level}, {len(after)} pins of {candidate_path} against {len(before)} of "
          f"{reference_path}, {pins} pins and {lines} table lines differ, {'FAIL' if pins or lines else 'PASS'}")
    return pins == 0 and lines == 0


def check(level, reference_path, candidate_path):
    _, reference = read_pins(reference_path)
    _, candidate = read_pins(candidate_path)
    shapes = {pin["name"]: pin["shapes"] for pin in candidate}
    faults = 0
    compared = 0
    for pin in reference:
        if pin["use"] in ("power", "ground"):
            continue
        compared += 1
        found = shapes.get(pin["name"])
        if found is None:
            print(f"pin check: {pin['name']} missing")
            faults += 1
        elif sorted((layer, *(round(value, 3) for value in box)) for layer, *box in found) != \
                sorted((layer, *(round(value, 3) for value in box)) for layer, *box in pin["shapes"]):
            print(f"pin check: {pin['name']} at {found}, expected {pin['shapes']}")
            faults += 1
    print(f"pin check: {level}, {compared} signal pins of {candidate_path} against {reference_path}, "
          f"{faults} differ")
    return faults == 0


def main():
    level = os.environ.get("LEVEL", "")
    if level not in INTERFACES:
        raise SystemExit(f"pin table: LEVEL must be one of {', '.join(INTERFACES)}")
    level_dir = os.environ.get("TOP_BUILD", "build/inari_trg") if level == "inari_trg" else \
        os.environ.get("TILE_BUILD", "build/trg_tile")
    def_path = os.environ.get("DEF", os.path.join(level_dir, "6_final.def"))
    if len(sys.argv) == 3 and sys.argv[1] == "--check":
        sys.exit(0 if check(level, def_path, sys.argv[2]) else 1)
    if len(sys.argv) == 3 and sys.argv[1] == "--compare":
        sys.exit(0 if compare(level, def_path, sys.argv[2]) else 1)
    if len(sys.argv) != 1:
        raise SystemExit("usage: LEVEL=trg_tile|inari_trg [TOP_BUILD=folder] [TILE_BUILD=folder] [DEF=6_final.def] "
                         "[OUT_DIR=folder] pin_table.py [--check APPLIED.def | --compare OTHER.def]")
    write_outputs(level, def_path, os.environ.get("OUT_DIR", f"build/views_work/{level}"))


if __name__ == "__main__":
    main()
