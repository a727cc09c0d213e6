#!/usr/bin/env python3
"""Per-layer geometry digest of a GDS file, and its check against a stored digest."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GENERATOR = "scripts/gds_digest.py"
HEADER = ["layer", "gds_layer", "shapes", "sha256"]
STRUCTURE = "structure"


class DigestError(Exception):
    pass


# Kit layer names

def find_layer_properties(given):
    candidates = [given] if given else []
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
    candidates.append(os.path.join(platform, "sg13g2.lyp"))
    if os.environ.get("PDK_ROOT"):
        candidates.append(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))
    for path in candidates:
        if path and os.path.isfile(path):
            return path
    raise DigestError("no layer properties file of the kit (tried " + ", ".join(c for c in candidates if c) + ")")


def read_layer_names(path):
    names, bases = {}, {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise DigestError(f"cannot read layer properties {path}: {error}")
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        match = re.match(r"\s*(\d+)/(\d+)", source or "")
        if not name or not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        names.setdefault(key, name)
        bases.setdefault(key[0], name.split(".")[0])
    if not names:
        raise DigestError(f"no layer names in {path}")

    def layer_name(key):
        if key in names:
            return names[key]
        return f"{bases[key[0]]}.{key[1]}" if key[0] in bases else "unnamed"
    return layer_name


# Layout reading

def read_layout(path):
    if not os.path.isfile(path):
        raise DigestError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DigestError(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DigestError(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops)}), expected one")
    return layout, tops[0]


# Canonical text of shapes and placements

def point_list(points):
    return " ".join(f"{point.x},{point.y}" for point in points)


def area_text(polygon):
    if polygon.is_box():
        box = polygon.bbox()
        return f"box {box.left},{box.bottom} {box.right},{box.top}"
    text = "polygon " + point_list(polygon.each_point_hull())
    for hole in range(polygon.holes()):
        text += " hole " + point_list(polygon.each_point_hole(hole))
    return text


def shape_text(shape):
    if shape.is_box():
        box = shape.box
        return f"box {box.left},{box.bottom} {box.right},{box.top}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return area_text(shape.polygon)
    # A path enters as its outline, so a wire and the equal boundary digest alike
    if shape.is_path():
        return area_text(shape.path.polygon())
    # Text size, font and alignment are display settings and stay out
    if shape.is_text():
        trans = shape.text_trans
        return f"text {json.dumps(shape.text_string)} {trans.angle * 90} {int(trans.is_mirror())} {trans.disp.x},{trans.disp.y}"
    raise DigestError(f"unsupported shape type {shape.type()} ({shape})")


def placement_text(inst):
    if inst.is_complex():
        trans = inst.cplx_trans
        text = f"{trans.angle:.12g} {int(trans.is_mirror())} {trans.mag:.12g} {trans.disp.x},{trans.disp.y}"
    else:
        trans = inst.trans
        text = f"{trans.angle * 90} {int(trans.is_mirror())} 1 {trans.disp.x},{trans.disp.y}"
    if inst.is_regular_array():
        text += f" array {inst.a.x},{inst.a.y} {inst.b.x},{inst.b.y} {inst.na} {inst.nb}"
    return text


def sha256(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


# Hierarchical digest

def digest_layout(layout, top):
    """Rows of ((gds layer, datatype), flat shape count, digest), and a last
    row (None, flat instance count, digest) for the instance tree.

    Every cell gets a digest per layer from its own shapes and the digests and
    placements of its children, so shared cells are hashed once. Cell names
    never enter a digest, so a renamed cell leaves every row unchanged."""
    cells = set(top.called_cells()) | {top.cell_index()}
    bottom_up = [index for index in layout.each_cell_bottom_up() if index in cells]
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer >= 0:
            layers[(info.layer, info.datatype)] = index

    # Placements of every cell, grouped by child
    children = {}
    multiplicity = dict.fromkeys(bottom_up, 0)
    for cell_index in bottom_up:
        groups = {}
        for inst in layout.cell(cell_index).each_inst():
            groups.setdefault(inst.cell_index, []).append((placement_text(inst), inst.size()))
        children[cell_index] = groups
    multiplicity[top.cell_index()] = 1
    for cell_index in reversed(bottom_up):
        for child, placements in children[cell_index].items():
            multiplicity[child] += multiplicity[cell_index] * sum(size for _, size in placements)

    dbu_line = f"database unit {layout.dbu:.12g} um"
    rows = []
    for key in sorted(layers):
        index = layers[key]
        digests = {}
        count = 0
        for cell_index in bottom_up:
            shapes = layout.cell(cell_index).shapes(index)
            own = sorted(shape_text(shape) for shape in shapes.each()) if not shapes.is_empty() else []
            count += multiplicity[cell_index] * len(own)
            entries = []
            for child, placements in children[cell_index].items():
                child_digest = digests.get(child)
                if child_digest:
                    entries.extend(f"{child_digest} {text}" for text, _ in placements)
            if own or entries:
                entries.sort()
                digests[cell_index] = sha256(["shapes"] + own + ["instances"] + entries)
        if top.cell_index() in digests:
            rows.append((key, count, sha256([dbu_line, digests[top.cell_index()]])))

    # Instance tree, which also sees a cell without shapes moving
    digests = {}
    placed = 0
    for cell_index in bottom_up:
        entries = []
        for child, placements in children[cell_index].items():
            entries.extend(f"{digests[child]} {text}" for text, _ in placements)
            placed += multiplicity[cell_index] * sum(size for _, size in placements)
        entries.sort()
        digests[cell_index] = sha256(["instances"] + entries)
    rows.append((None, placed, sha256([dbu_line, digests[top.cell_index()]])))
    return rows


def gds_layer_text(key):
    return "-" if key is None else f"{key[0]}/{key[1]}"


def table_rows(rows, layer_name):
    return [[STRUCTURE if key is None else layer_name(key), gds_layer_text(key), str(count), digest]
            for key, count, digest in rows]


# Stored digest

def read_digest_csv(path):
    if not os.path.isfile(path):
        raise DigestError(f"cannot read {path}: no such file")
    try:
        with open(path, newline="") as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise DigestError(f"cannot read {path}: {error}")
    body = [(number, line) for number, line in enumerate(lines, 1) if line.strip() and not line.startswith("#")]
    if not body or next(csv.reader([body[0][1]])) != HEADER:
        raise DigestError(f"{path}: no header row '{','.join(HEADER)}'")
    expected = {}
    for number, line in body[1:]:
        fields = next(csv.reader([line]))
        if len(fields) != 4:
            raise DigestError(f"{path}:{number}: cannot parse row '{line}'")
        name, gds_layer, shapes, digest = fields
        match = re.fullmatch(r"(\d+)/(\d+)", gds_layer)
        if name == STRUCTURE and gds_layer == "-":
            key = None
        elif match:
            key = (int(match.group(1)), int(match.group(2)))
        else:
            raise DigestError(f"{path}:{number}: cannot parse layer '{gds_layer}'")
        if not shapes.isdigit() or not re.fullmatch(r"[0-9a-f]{64}", digest):
            raise DigestError(f"{path}:{number}: cannot parse row '{line}'")
        if key in expected:
            raise DigestError(f"{path}:{number}: layer {gds_layer} given twice")
        expected[key] = (name, int(shapes), digest)
    if not any(key is not None for key in expected):
        raise DigestError(f"{path}: no layer rows")
    return expected


# Commands

def write_command(args):
    layer_name = read_layer_names(find_layer_properties(args.lyp))
    layout, top = read_layout(args.gds)
    rows = digest_layout(layout, top)
    if not any(key is not None for key, _, _ in rows):
        raise DigestError(f"{args.gds}: no shapes on any layer under {top.name}")
    with open(args.out, "w", newline="") as out:
        out.write(f"# generator: {GENERATOR}\n")
        out.write(f"# source: {args.source}\n")
        out.write(f"# top cell: {top.name}\n")
        out.write(f"# database unit: {layout.dbu:.12g} um\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(HEADER)
        writer.writerows(table_rows(rows, layer_name))
    print(f"gds digest: {len(rows) - 1} layers of {args.gds} (top cell {top.name}) written to {args.out}")
    return 0


def check_command(args):
    try:
        layer_name = read_layer_names(find_layer_properties(args.lyp))
        expected = read_digest_csv(args.csv)
        layout, top = read_layout(args.gds)
        rows = digest_layout(layout, top)
    except (DigestError, RuntimeError) as error:
        print(f"gds digest: FAIL {args.gds}")
        print(f"  {error}")
        return 1

    found = {key: (count, digest) for key, count, digest in rows}
    differences = []
    for key in sorted(set(expected) | set(found), key=lambda key: (key is None, key)):
        if key is None:
            label, unit = "structure (instance tree)", "instances"
        else:
            label = f"{expected[key][0] if key in expected else layer_name(key)} {gds_layer_text(key)}"
            unit = "shapes"
        if key not in found:
            differences.append(f"{label}: {unit} {expected[key][1]} expected, none found, missing")
        elif key not in expected:
            differences.append(f"{label}: none expected, {unit} {found[key][0]} found, extra")
        elif expected[key][1:] != found[key]:
            differences.append(f"{label}: {unit} {expected[key][1]} expected, {found[key][0]} found, changed")

    layer_count = sum(1 for key in found if key is not None)
    if layer_count == 0:
        differences.append(f"no shapes on any layer under {top.name}")
    if differences:
        print(f"gds digest: FAIL {args.gds}")
        for line in differences:
            print(f"  {line}")
        return 1
    print(f"gds digest: PASS {args.gds} ({layer_count} layers)")
    return 0


def copy_command(args):
    layout, top = read_layout(args.gds)
    if args.move_prefix:
        candidates = []
        for inst in top.each_inst():
            name = layout.cell(inst.cell_index).name
            if name.startswith(args.move_prefix):
                candidates.append((inst.trans.disp.y, inst.trans.disp.x, name, inst))
        if not candidates:
            raise DigestError(f"no instance of a cell named {args.move_prefix}* in {top.name}")
        y, x, name, inst = min(candidates, key=lambda item: item[:3])
        step = int(round(args.dx / layout.dbu))
        label = inst.property(1) or "unnamed"
        inst.transform(db.Trans(step, 0))
        print(f"moved {label} ({name}) from {x * layout.dbu:.3f},{y * layout.dbu:.3f} um by {step * layout.dbu:.3f} um in x")

    # Context records are left out, because the copy must not gain a cell
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    kit = argparse.ArgumentParser(add_help=False)
    kit.add_argument("--lyp", help="kit's layer properties (default: the platform's sg13g2.lyp)")

    write = commands.add_parser("write", parents=[kit], help="write the digest of a GDS file")
    write.add_argument("gds")
    write.add_argument("--out", required=True, help="digest CSV to write")
    write.add_argument("--source", required=True, help="text naming the build, for the CSV's comment lines")
    write.set_defaults(run=write_command)

    check = commands.add_parser("check", parents=[kit], help="compare a GDS file with its stored digest")
    check.add_argument("gds")
    check.add_argument("csv")
    check.set_defaults(run=check_command)

    copy = commands.add_parser("copy", help="copy a GDS file through KLayout, optionally with one instance moved")
    copy.add_argument("gds")
    copy.add_argument("out")
    copy.add_argument("--move-prefix", help="move the lowest-left instance of a cell with this name prefix")
    copy.add_argument("--dx", type=float, default=0.48, help="move in x, um (default: one placement site)")
    copy.set_defaults(run=copy_command)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (DigestError, RuntimeError) as error:
        print(f"gds digest: FAIL {args.gds}")
        print(f"  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
