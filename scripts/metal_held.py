#!/usr/bin/env python3
"""Input DEF of the held-wire route of a metal-only fix.

Reads the connect stage's DEF, in which every net whose pins changed has lost
its wiring, and the start DEF. A net that only gained pins takes back its
start wiring, so that the router adds a branch to it and leaves the rest in
place. A net that lost a pin takes back its start wiring less the branch to
that pin: from the pin's Metal1 access, each wire end that then touches no
more than one other is cut back, up to a junction or to the via onto a pin
that stays. A net whose wiring cannot be read so, or whose lost pin is still
touched after the cut, stays unwired and is routed again. Writes the DEF and
a table of the changed nets.

  metal_held.py CONNECT.def --start START.def --lef TECH.lef CELLS.lef
                --out HELD_IN.def --table NETS.txt
"""

import argparse
import re
import sys

ENTRY_NAME = re.compile(r"\s*-\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_nets(path):
    """DEF text split around its NETS section, and the entries by net name."""
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"metal_held: {path} has no NETS section")
    body = text[start + 1:end + 1]
    first, rest = body.split("\n", 1)
    entries = {}
    order = []
    for entry in re.split(r";\s*\n", rest):
        if not entry.strip():
            continue
        match = ENTRY_NAME.match(entry)
        if not match:
            sys.exit(f"metal_held: cannot read a net of {path}: {entry[:80]!r}")
        name = match.group(1)
        entries[name] = entry.rstrip()
        order.append(name)
    count = int(first.split()[1])
    if count != len(order):
        sys.exit(f"metal_held: {path} declares {count} nets and holds {len(order)}")
    return text[:start + 1], first, order, entries, text[end + 1:]


def connections(entry):
    head = re.split(r"\n\s*\+|\s\+\s", entry, maxsplit=1)[0]
    return frozenset(CONNECTION.findall(head))


def wiring(entry):
    at = entry.find("+ ROUTED")
    return entry[at:] if at >= 0 else ""


def read_lef(paths):
    """Via layers by via name, and Metal1 pin rectangles by cell and pin."""
    vias = {}
    pins = {}
    sizes = {}
    for path in paths:
        via = macro = pin = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0].upper()
                if key == "VIA" and len(words) > 1 and macro is None:
                    via = words[1]
                    vias[via] = []
                elif key == "MACRO":
                    macro = words[1]
                    pins.setdefault(macro, {})
                elif key == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif key == "PIN" and macro:
                    pin = words[1]
                elif key == "LAYER":
                    layer = words[1]
                    if via and layer.startswith(("Metal", "TopMetal")):
                        vias[via].append(layer)
                elif key == "RECT" and macro and pin and layer == "Metal1":
                    numbers = [float(word) for word in words[1:5]]
                    pins[macro].setdefault(pin, []).append(numbers)
                elif key == "END" and len(words) > 1:
                    if words[1] == via:
                        via = None
                    elif words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return vias, pins, sizes


def read_def_vias(text, vias):
    for match in re.finditer(r"^\s*-\s+(\S+)\s.*?\+ LAYERS (\S+) \S+ (\S+)", text, re.M):
        vias[match.group(1)] = [match.group(2), match.group(3)]


def read_components(text):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             text[start:end]):
        places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return places


def pin_rects(place, pins, sizes, pin, dbu):
    """Metal1 rectangles of an instance's pin in design units, or None."""
    master, x, y, orient = place
    if master not in pins or pin not in pins[master] or master not in sizes:
        return None
    width, height = (round(value * dbu) for value in sizes[master])
    rects = []
    for x1, y1, x2, y2 in pins[master][pin]:
        x1, y1, x2, y2 = (round(value * dbu) for value in (x1, y1, x2, y2))
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        else:
            return None
        rects.append((box[0] + x, box[1] + y, box[2] + x, box[3] + y))
    return rects


class Unreadable(Exception):
    pass


def parse_wiring(text, vias):
    """Statements of a wiring as elements: ('seg', layer, p, q, words),
    ('via', name, lower, upper, p) or ('patch', layer, p, words)."""
    statements = []
    body = text.strip()
    if not body.startswith("+ ROUTED"):
        raise Unreadable("no ROUTED wiring")
    body = body[len("+ ROUTED"):].rstrip(";").strip()
    for part in re.split(r"\s+NEW\s+", body):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        at = 1
        points = []
        elements = []
        while at < len(words):
            word = words[at]
            if word == "(":
                close = words.index(")", at)
                values = words[at + 1:close]
                if len(values) != 2:
                    raise Unreadable(f"point with extension in {part!r}")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                at = close + 1
            elif word == "RECT":
                close = words.index(")", at)
                if not points:
                    raise Unreadable(f"patch without a point in {part!r}")
                elements.append(("patch", layer, points[-1], " ".join(words[at:close + 1])))
                at = close + 1
            elif word in vias:
                if not points or len(vias[word]) != 2:
                    raise Unreadable(f"via {word} in {part!r}")
                lower, upper = vias[word]
                elements.append(("via", word, lower, upper, points[-1]))
                layer = upper if layer == lower else lower
                at += 1
            else:
                raise Unreadable(f"word {word!r} in {part!r}")
        segments = list(zip(points, points[1:]))
        if segments and elements:
            raise Unreadable(f"segment and via in one statement {part!r}")
        if len(segments) > 1 or len(elements) > 1:
            raise Unreadable(f"more than one element in {part!r}")
        if segments:
            p, q = segments[0]
            if p[0] != q[0] and p[1] != q[1]:
                raise Unreadable(f"diagonal segment {part!r}")
            statements.append(("seg", words[0], p, q, part))
        elif elements:
            statements.append(elements[0] + (part,))
        else:
            raise Unreadable(f"empty statement {part!r}")
    return statements


def inside(point, rects):
    return any(x1 <= point[0] <= x2 and y1 <= point[1] <= y2 for x1, y1, x2, y2 in rects)


def cut_branches(statements, lost_rects, kept_pins):
    """Statements left once the branches to the lost pins are cut back, the
    number cut, and the kept pins left with no wire beyond their access via
    (bare). Raises Unreadable if a lost pin is still touched."""
    kept_rects = [rect for rects in kept_pins.values() for rect in rects]
    nodes = set()
    for statement in statements:
        if statement[0] == "seg":
            nodes.update({(statement[1], statement[2]), (statement[1], statement[3])})
        elif statement[0] == "via":
            nodes.update({(statement[2], statement[4]), (statement[3], statement[4])})
        else:
            nodes.add((statement[1], statement[2]))
    # Edges: segment pieces between the nodes that lie on them, and vias
    edges = []
    for index, statement in enumerate(statements):
        if statement[0] == "seg":
            layer, p, q = statement[1:4]
            on = sorted({node[1] for node in nodes if node[0] == layer
                         and min(p[0], q[0]) <= node[1][0] <= max(p[0], q[0])
                         and min(p[1], q[1]) <= node[1][1] <= max(p[1], q[1])})
            for a, b in zip(on, on[1:]):
                edges.append(((layer, a), (layer, b), index))
        elif statement[0] == "via":
            edges.append(((statement[2], statement[4]), (statement[3], statement[4]), index))
    neighbours = {node: set() for node in nodes}
    for a, b, _ in edges:
        neighbours[a].add(b)
        neighbours[b].add(a)
    anchors = {node for node in nodes if node[0] == "Metal1" and inside(node[1], kept_rects)}
    protected = set(anchors)
    for a, b, index in edges:
        if statements[index][0] == "via" and (a in anchors or b in anchors):
            protected.update({a, b})
    start = [node for node in nodes if node[0] == "Metal1" and inside(node[1], lost_rects)]
    if not start:
        raise Unreadable("no wire end on the lost pin")
    removed = set()
    queue = list(start)
    while queue:
        node = queue.pop()
        if node in removed or node in protected:
            continue
        if len(neighbours[node] - removed) <= 1:
            removed.add(node)
            queue.extend(neighbours[node] - removed)
    left = [node for node in start if node not in removed]
    if left:
        raise Unreadable(f"lost pin still touched at {left}")
    bare = []
    for pin, rects in kept_pins.items():
        ends = [node for node in anchors if inside(node[1], rects)]
        reach = set()
        for node in ends:
            reach.update(neighbours[node] - removed)
        if ends and all(neighbours[node] - removed <= set(ends) for node in reach):
            bare.append(pin)
    # Keep each edge with both ends; rebuild segments from their kept pieces
    kept = []
    cut = 0
    pieces = {}
    for a, b, index in edges:
        if a not in removed and b not in removed:
            pieces.setdefault(index, []).append((a[1], b[1]))
    for index, statement in enumerate(statements):
        if statement[0] == "seg":
            spans = pieces.get(index, [])
            if not spans:
                cut += 1
                continue
            points = sorted({point for span in spans for point in span})
            # Kept pieces of one segment are contiguous unless a middle piece
            # was cut, which a tree cut cannot do
            if len(spans) != len(points) - 1:
                raise Unreadable(f"segment {statement} cut in its middle")
            if (points[0], points[-1]) == tuple(sorted((statement[2], statement[3]))):
                kept.append(statement)
            else:
                cut += 1
                kept.append(("seg", statement[1], points[0], points[-1], None))
        elif statement[0] == "via":
            if index in pieces:
                kept.append(statement)
            else:
                cut += 1
        else:
            if (statement[1], statement[2]) in removed:
                cut += 1
            else:
                kept.append(statement)
    return kept, cut, bare


def write_wiring(statements):
    parts = []
    for statement in statements:
        if statement[-1] is not None:
            parts.append(statement[-1])
        else:
            _, layer, p, q, _ = statement
            second = f"( * {q[1]} )" if p[0] == q[0] else f"( {q[0]} * )"
            parts.append(f"{layer} ( {p[0]} {p[1]} ) {second}")
    return "+ ROUTED " + "\n      NEW ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("connect")
    parser.add_argument("--start", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    head, first, order, now, tail = read_nets(args.connect)
    _, _, _, start, _ = read_nets(args.start)
    vias, pins, sizes = read_lef(args.lef)
    read_def_vias(head, vias)
    places = read_components(head)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    if not units:
        sys.exit("metal_held: the connect DEF has no UNITS")
    dbu = int(units.group(1))

    def rects(connections_, name):
        return [rect for rects_ in pin_map(connections_, name).values() for rect in rects_]

    def pin_map(connections_, name):
        found = {}
        for inst, pin in connections_:
            inst = inst.replace("\\", "")
            if inst == "PIN":
                raise Unreadable(f"{name} has a port")
            place = places.get(inst) or places.get(inst.replace("[", "\\[").replace("]", "\\]"))
            if place is None:
                raise Unreadable(f"no component {inst}")
            pin_shapes = pin_rects(place, pins, sizes, pin, dbu)
            if not pin_shapes:
                raise Unreadable(f"no Metal1 pin {pin} of {place[0]}")
            found[(inst, pin)] = pin_shapes
        return found

    rows = []
    bare_pins = []
    for name in order:
        entry = now[name]
        pins_now = connections(entry)
        if wiring(entry) or len(pins_now) < 2:
            continue
        before = start.get(name)
        note = ""
        if before is None:
            kind = "new"
        elif connections(before) < pins_now:
            kind = "gained"
        elif connections(before) == pins_now:
            sys.exit(f"metal_held: {name} is unwired with its start pins")
        else:
            kind = "cut"
        if kind == "gained":
            old = wiring(before)
            if not old:
                sys.exit(f"metal_held: {name} has no start wiring")
            now[name] = entry + "\n      " + old
        elif kind == "cut":
            lost = connections(before) - pins_now
            stay = connections(before) & pins_now
            try:
                statements = parse_wiring(wiring(before), vias)
                kept, cut, bare = cut_branches(statements, rects(lost, name), pin_map(stay, name))
                now[name] = entry + "\n      " + write_wiring(kept)
                note = f"{cut} of {len(statements)} wire elements cut"
                bare_pins.extend(bare)
            except Unreadable as reason:
                kind = "rewired"
                note = f"routed again: {reason}"
        rows.append((name, kind, len(pins_now), note))
    if not rows:
        sys.exit("metal_held: no changed net in the connect DEF")

    with open(args.out, "w") as out:
        out.write(head + first + "\n")
        for name in order:
            out.write(now[name] + " ;\n")
        out.write(tail)
    with open(args.table, "w") as out:
        out.write("# changed nets of the metal-only fix: new, gained (start wiring kept), cut (start "
                  "wiring less the branch to a lost pin) or rewired (routed again); made by "
                  "scripts/metal_held.py\n")
        for name, kind, count, note in rows:
            out.write(f"{name} {kind} {count}" + (f"  # {note}" if note else "") + "\n")
        for inst, pin in bare_pins:
            out.write(f"bare {inst} {pin}  # pin left with its access via alone\n")
    kinds = {kind: sum(1 for row in rows if row[1] == kind) for kind in ("new", "gained", "cut", "rewired")}
    print(f"metal_held: {len(rows)} changed nets: {kinds['new']} new, {kinds['gained']} keep their start "
          f"wiring, {kinds['cut']} keep it less a branch, {kinds['rewired']} routed again")
    for name, kind, count, note in rows:
        if note:
            print(f"  {name}: {note}")
    for inst, pin in bare_pins:
        print(f"  bare pin {inst}/{pin}")


if __name__ == "__main__":
    main()
