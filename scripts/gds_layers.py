#!/usr/bin/env python3
"""GDS layers that differ between a start and a changed layout of one block."""

import argparse
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}

# A cell that appears in more places than this is compared over the whole
# outline instead of window by window
PLACEMENT_LIMIT = 500000


def find_layer_properties(given):
    candidates = [given] if given else []
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
    candidates.append(os.path.join(platform, "sg13g2.lyp"))
    if os.environ.get("PDK_ROOT"):
        candidates.append(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))
    for path in candidates:
        if path and os.path.isfile(path):
            return path
    raise SystemExit("gds layers: FAIL, no layer properties file of the kit (tried " + ", ".join(c for c in candidates if c) + ")")


def read_layer_names(path):
    """Kit names by (layer, datatype), and the base name of each layer number."""
    names, bases = {}, {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        match = re.match(r"\s*(\d+)/(\d+)", source or "")
        if not name or not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        names.setdefault(key, name)
        bases.setdefault(key[0], name.split(".")[0])
    if not names:
        raise SystemExit(f"gds layers: FAIL, no layer names in {path}")
    return names, bases


class Side:
    """One GDS file: its layout, layers by (layer, datatype) and cells by name."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise SystemExit(f"gds layers: FAIL, cannot read {path}: no such file")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise SystemExit(f"gds layers: FAIL, cannot read {path}: {str(error).splitlines()[0]}")
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.cells = {cell.name: cell for cell in self.layout.each_cell()}
        self.tops = [cell.name for cell in self.layout.top_cells()]
        self.placement_memo = {}

    def top(self):
        return self.layout.top_cell()

    def instance_key(self, inst):
        key = (self.names[inst.cell_index], inst.cplx_trans if inst.is_complex() else inst.trans)
        if inst.is_regular_array():
            key += (inst.a, inst.b, inst.na, inst.nb)
        return key

    def instance_counts(self, cell):
        """Instance keys of a cell, and how many single instances of each child it holds."""
        keys, children = Counter(), Counter()
        for inst in cell.each_inst():
            keys[self.instance_key(inst)] += 1
            children[inst.cell_index] += inst.size()
        return keys, children

    def placements(self, cell_index):
        """Every transformation of a cell into the top cell, or None past the limit."""
        if cell_index in self.placement_memo:
            return self.placement_memo[cell_index]
        if cell_index == self.top().cell_index():
            result = [db.ICplxTrans()]
        else:
            result = []
            for parent in self.layout.cell(cell_index).each_parent_inst():
                above = self.placements(parent.parent_cell_index())
                if above is None:
                    result = None
                    break
                for element in parent.child_inst().cell_inst.each_cplx_trans():
                    result.extend(outer * element for outer in above)
                if len(result) > PLACEMENT_LIMIT:
                    result = None
                    break
        self.placement_memo[cell_index] = result
        return result


def own_texts(cell, index):
    texts = Counter()
    if index is None:
        return texts
    for shape in cell.shapes(index).each(db.Shapes.STexts):
        texts[(shape.text_string, shape.text_trans.disp.x, shape.text_trans.disp.y)] += 1
    return texts


def own_region(cell, index):
    region = db.Region(cell.shapes(index)) if index is not None else db.Region()
    region.merged_semantics = False
    return region


class Windows:
    """Areas of the top cell, per layer, outside which both files hold the
    same flat geometry. Areas are kept per cell and mapped into the top cell
    once, through every placement of the cell in either file."""

    def __init__(self, outline, sides):
        self.outline = outline
        self.sides = sides
        self.pending = defaultdict(db.Region)
        self.items = Counter()

    def add(self, key, name, region, items):
        self.items[key] += items
        self.pending[(key, name)].insert(region)

    def region(self, key):
        """The key's windows in the top cell, or None when a cell has too
        many placements to map."""
        result = db.Region()
        for (layer, name), region in self.pending.items():
            if layer != key:
                continue
            region = region.merged()
            seen = set()
            for side in self.sides:
                placements = side.placements(side.cells[name].cell_index())
                if placements is None:
                    return None
                for trans in placements:
                    text = trans.to_s()
                    if text not in seen:
                        seen.add(text)
                        result.insert(region.transformed(trans))
        return result.merged()


def compare(start, new, layer_keys):
    outline = start.top().bbox() + new.top().bbox()
    windows = Windows(outline, (start, new))
    multiplicity = [Counter(), Counter()]
    children = [{}, {}]
    instance_keys = [{}, {}]

    # Instance lists and single-instance counts
    for number, side in enumerate((start, new)):
        for cell in side.layout.each_cell():
            keys, child_counts = side.instance_counts(cell)
            instance_keys[number][cell.name] = keys
            children[number][cell.cell_index()] = child_counts
        multiplicity[number][side.top().cell_index()] = 1
        for cell_index in side.layout.each_cell_top_down():
            count = multiplicity[number][cell_index]
            for child, size in children[number][cell_index].items():
                multiplicity[number][child] += count * size

    shared = sorted(set(start.cells) & set(new.cells))
    for name in shared:
        cells = (start.cells[name], new.cells[name])

        # Own shapes and texts of each layer
        for key in layer_keys:
            indexes = (start.layers.get(key), new.layers.get(key))
            if all(index is None or cell.shapes(index).is_empty() for cell, index in zip(cells, indexes)):
                continue
            # Polygons of one cell that the other lacks, matched exactly. The
            # flat comparison below decides whether the geometry changed.
            regions = (own_region(cells[0], indexes[0]), own_region(cells[1], indexes[1]))
            difference = regions[0].not_in(regions[1]) + regions[1].not_in(regions[0])
            if not difference.is_empty():
                windows.add(key, name, difference.extents(1), difference.count())
            texts = (own_texts(cells[0], indexes[0]), own_texts(cells[1], indexes[1]))
            changed = (texts[0] - texts[1]) + (texts[1] - texts[0])
            if changed:
                moved = db.Region()
                for string, x, y in changed:
                    moved.insert(db.Box(x - 1, y - 1, x + 1, y + 1))
                windows.add(key, name, moved, sum(changed.values()))

        # Instances in one file only mark every layer of the child's tree
        keys = (instance_keys[0][name], instance_keys[1][name])
        if keys[0] == keys[1]:
            continue
        only = (keys[0] - keys[1], keys[1] - keys[0])
        for number, side in enumerate((start, new)):
            if not only[number]:
                continue
            parent = cells[number]
            for inst in parent.each_inst():
                if side.instance_key(inst) not in only[number]:
                    continue
                for key in layer_keys:
                    index = side.layers.get(key)
                    if index is None:
                        continue
                    box = inst.bbox(index)
                    if box.empty():
                        continue
                    windows.add(key, name, db.Region(box.enlarged(1, 1)), 1)

    # Flat geometry of each marked layer within its windows
    rows = []
    for key in layer_keys:
        indexes = (start.layers.get(key), new.layers.get(key))
        counts = []
        for number, (side, index) in enumerate(zip((start, new), indexes)):
            counts.append(0 if index is None else
                          sum(multiplicity[number][cell.cell_index()] * cell.shapes(index).size()
                              for cell in side.layout.each_cell()))
        area, texts_changed = 0.0, 0
        window = windows.region(key)
        whole = window is None
        if whole:
            window = db.Region(outline)
        if not window.is_empty():
            flat, texts = [], []
            for side, index in zip((start, new), indexes):
                if index is None:
                    flat.append(db.Region())
                    texts.append(Counter())
                    continue
                shapes = db.RecursiveShapeIterator(side.layout, side.top(), index, window, False)
                flat.append(db.Region(shapes) & window)
                labels = db.Texts(db.RecursiveShapeIterator(side.layout, side.top(), index, window, False))
                texts.append(Counter((text.string, text.x, text.y) for text in labels.interacting(window).each()))
            area = (flat[0] ^ flat[1]).area() * start.layout.dbu ** 2
            texts_changed = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        # A layer whose cells or instances changed while its flat geometry
        # and texts did not is reported as same_flat
        if area > 0 or texts_changed:
            status = "differs"
        elif windows.items[key]:
            status = "same_flat"
        else:
            status = "same"
        rows.append({"counts": counts, "area": area, "texts": texts_changed,
                     "items": windows.items[key], "status": status, "whole": whole})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="GDS of the released layout")
    parser.add_argument("new", help="GDS of the changed layout")
    parser.add_argument("--csv", help="table of every layer, as CSV")
    parser.add_argument("--lyp", help="kit's layer properties (default: the platform's sg13g2.lyp)")
    parser.add_argument("--functional", action="store_true",
                        help="a functional change, whose base layers may differ: list them and pass")
    args = parser.parse_args()

    began = time.time()
    names, bases = read_layer_names(find_layer_properties(args.lyp))
    start = Side(args.start)
    new = Side(args.new)
    read_seconds = time.time() - began

    if len(start.tops) != 1 or len(new.tops) != 1 or start.tops != new.tops:
        print(f"gds layers: FAIL, top cells do not match: {' '.join(start.tops)} in {args.start}, "
              f"{' '.join(new.tops)} in {args.new}")
        return 1
    if abs(start.layout.dbu - new.layout.dbu) > 1e-12:
        print(f"gds layers: FAIL, database units differ: {start.layout.dbu} and {new.layout.dbu} um")
        return 1

    layer_keys = sorted(set(start.layers) | set(new.layers))
    rows = compare(start, new, layer_keys)
    for key, row in zip(layer_keys, rows):
        base = bases.get(key[0], "")
        row["layer"] = f"{key[0]}/{key[1]}"
        row["name"] = names.get(key) or (f"{base}.{key[1]}" if base else "unnamed")
        row["class"] = "metal" if base in METAL_LAYERS else "base"

    header = ["layer", "name", "class", "status", "start_shapes", "new_shapes", "xor_um2", "texts_changed",
              "changed_items"]
    table = [[row["layer"], row["name"], row["class"], row["status"], str(row["counts"][0]), str(row["counts"][1]),
              f"{row['area']:.4f}", str(row["texts"]), str(row["items"]) + (" (whole outline)" if row["whole"] else "")]
             for row in rows]
    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(header)
            writer.writerows(table)

    widths = [max(len(line[k]) for line in table + [header]) for k in range(len(header))]
    print(f"gds layers: {args.start} (start) against {args.new} (new), top cell {start.tops[0]}")
    for line in [header] + table:
        print("  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip())

    differ = [row for row in rows if row["status"] == "differs"]
    base_differ = [row for row in differ if row["class"] == "base"]
    print(f"layers: {len(rows)}, differing: {len(differ)} ({len(differ) - len(base_differ)} metal, {len(base_differ)} base)")
    print("masks to cut again: " + (", ".join(f"{row['name']} ({row['layer']})" for row in differ) or "none"))
    print(f"time: {read_seconds:.1f} s to read, {time.time() - began - read_seconds:.1f} s to compare")
    if base_differ and args.functional:
        print(f"gds layers: PASS, functional change with {len(base_differ)} base layers changed")
        return 0
    if base_differ:
        print("gds layers: FAIL, base layers differ: " + ", ".join(f"{row['name']} ({row['layer']})" for row in base_differ))
        return 1
    print("gds layers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
