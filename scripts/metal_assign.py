#!/usr/bin/env python3
"""Maps the cells of a synthesized metal-only patch onto free spare cells.

Each patch cell takes a free spare of its own cell, or of a cell that gives
the same function with its other inputs tied (table below), the one nearest
the pins it connects to. A leg runs from a net's driver to each load; every
leg must lie within the reach. Writes the assignment that the connect stage
reads, and a table of cells, legs and distances.
"""
import argparse
import csv
import re
import sys
from collections import defaultdict

# Patch cell -> spare cells that give its function: spare pin for each patch
# pin, and the spare's other inputs tied low ('lo') or high ('hi'). Pins not
# named stay on their group's tie-low net.
SUBSTITUTES = {
    'sg13g2_inv_1': [
        ('sg13g2_inv_1', {'A': 'A', 'Y': 'Y'}, {}),
        ('sg13g2_nor2_1', {'A': 'A', 'Y': 'Y'}, {'B': 'lo'}),
        ('sg13g2_xnor2_1', {'A': 'A', 'Y': 'Y'}, {'B': 'lo'}),
        ('sg13g2_nand2_1', {'A': 'A', 'Y': 'Y'}, {'B': 'hi'}),
    ],
    'sg13g2_nand2_1': [
        ('sg13g2_nand2_1', {'A': 'A', 'B': 'B', 'Y': 'Y'}, {}),
        ('sg13g2_a21oi_1', {'A': 'A1', 'B': 'A2', 'Y': 'Y'}, {'B1': 'lo'}),
        ('sg13g2_a22oi_1', {'A': 'A1', 'B': 'A2', 'Y': 'Y'}, {'B1': 'lo', 'B2': 'lo'}),
        ('sg13g2_o21ai_1', {'A': 'A1', 'B': 'B1', 'Y': 'Y'}, {'A2': 'lo'}),
    ],
    'sg13g2_nor2_1': [
        ('sg13g2_nor2_1', {'A': 'A', 'B': 'B', 'Y': 'Y'}, {}),
        ('sg13g2_o21ai_1', {'A': 'A1', 'B': 'A2', 'Y': 'Y'}, {'B1': 'hi'}),
        ('sg13g2_a21oi_1', {'A': 'A1', 'B': 'B1', 'Y': 'Y'}, {'A2': 'hi'}),
        ('sg13g2_a22oi_1', {'A': 'A1', 'B': 'B1', 'Y': 'Y'}, {'A2': 'hi', 'B2': 'hi'}),
    ],
    'sg13g2_a21oi_1': [
        ('sg13g2_a21oi_1', {'A1': 'A1', 'A2': 'A2', 'B1': 'B1', 'Y': 'Y'}, {}),
        ('sg13g2_a22oi_1', {'A1': 'A1', 'A2': 'A2', 'B1': 'B1', 'Y': 'Y'}, {'B2': 'hi'}),
    ],
    'sg13g2_o21ai_1': [
        ('sg13g2_o21ai_1', {'A1': 'A1', 'A2': 'A2', 'B1': 'B1', 'Y': 'Y'}, {}),
    ],
    'sg13g2_a22oi_1': [
        ('sg13g2_a22oi_1', {'A1': 'A1', 'A2': 'A2', 'B1': 'B1', 'B2': 'B2', 'Y': 'Y'}, {}),
    ],
    'sg13g2_mux2_1': [
        ('sg13g2_mux2_1', {'A0': 'A0', 'A1': 'A1', 'S': 'S', 'X': 'X'}, {}),
    ],
    'sg13g2_xor2_1': [
        ('sg13g2_xor2_1', {'A': 'A', 'B': 'B', 'X': 'X'}, {}),
    ],
    'sg13g2_xnor2_1': [
        ('sg13g2_xnor2_1', {'A': 'A', 'B': 'B', 'Y': 'Y'}, {}),
    ],
    'sg13g2_buf_4': [
        ('sg13g2_buf_4', {'A': 'A', 'X': 'X'}, {}),
    ],
}
OUTPUTS = {'Y', 'X', 'Q'}


def read_patch(path):
    """Cells of the patch netlist: name, cell and pin to net."""
    text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
    cells = []
    for m in re.finditer(r'^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);', text, re.M | re.S):
        pins = {p: n.strip() for p, n in re.findall(r'\.(\w+)\(([^()]*)\)', m.group(3))}
        cells.append((m.group(2), m.group(1), pins))
    if not cells:
        raise SystemExit(f'metal assign: no cells in {path}')
    return cells


def read_ports(path):
    ports = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4:
            ports[fields[1]] = (fields[0], fields[2], fields[3])
    if not ports:
        raise SystemExit(f'metal assign: no ports in {path}')
    return ports


def read_def(path):
    """Component places and the pins of each net."""
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    places = {}
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for m in re.finditer(r'-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', section):
        places[m.group(1).replace('\\', '')] = (int(m.group(3)) / units, int(m.group(4)) / units)
    nets = {}
    section = text[text.index('\nNETS'):text.index('END NETS')]
    for block in section.split(';'):
        m = re.match(r'\s*-\s+(\S+)', block)
        if not m:
            continue
        head = block.split('+', 1)[0]
        pins = [(i.replace('\\', ''), p) for i, p in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)]
        nets[m.group(1).replace('\\', '')] = pins
    return places, nets


def read_map(path):
    spares = []
    rows = csv.DictReader(line for line in open(path) if not line.startswith('#'))
    for row in rows:
        if row.get('state', 'free') != 'free':
            continue
        spares.append((row['cell'], row['master'], float(row['cell_x_um']), float(row['cell_y_um']), row['group']))
    if not spares:
        raise SystemExit(f'metal assign: no free spare in {path}')
    return spares


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('patch')
    parser.add_argument('--ports', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--map', required=True)
    parser.add_argument('--reach', type=float, required=True)
    parser.add_argument('--level', default='top')
    parser.add_argument('--out', required=True)
    parser.add_argument('--table', required=True)
    args = parser.parse_args()

    cells = read_patch(args.patch)
    ports = read_ports(args.ports)
    places, nets = read_def(args.def_file)
    spares = read_map(args.map)

    # Fixed ends of each patch net: the released driver of an input, or the
    # register pin that an output takes over
    fixed = {}
    for port, (kind, net, where) in ports.items():
        if kind in ('input', 'next'):
            pins = nets.get(net)
            if pins is None:
                raise SystemExit(f'metal assign: no net {net} in the DEF')
            drivers = [places[i] for i, p in pins if i in places and p in OUTPUTS]
            if len(drivers) != 1:
                raise SystemExit(f'metal assign: net {net} has {len(drivers)} placed drivers')
            fixed[port] = ('driver', drivers[0])
        else:
            instance = where.rsplit('/', 1)[0]
            if instance not in places:
                raise SystemExit(f'metal assign: no register {instance} in the DEF')
            fixed[port] = ('load', places[instance])
    for name, cell, pins in cells:
        if cell not in SUBSTITUTES:
            raise SystemExit(f'metal assign: patch cell {name} is a {cell}, which no spare gives')
        for net in pins.values():
            if net in ports or re.match(r'^_\d+_$', net):
                continue
            raise SystemExit(f'metal assign: patch net {net} of {name} is neither a port nor a patch wire')

    # Internal nets: the patch cell that drives each, and its loads
    driver_of = {}
    loads_of = defaultdict(list)
    for name, cell, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver_of[net] = name
            else:
                loads_of[net].append(name)

    def ends(name, chosen):
        """Points that the cell's legs reach, given the cells placed so far."""
        points = []
        for pin, net in dict(cells_by_name[name][1]).items():
            if net in fixed:
                points.append(fixed[net][1])
            if pin in OUTPUTS:
                points += [chosen[load][4] for load in loads_of[net] if load in chosen]
            elif net in driver_of and driver_of[net] in chosen:
                points.append(chosen[driver_of[net]][4])
        return points

    cells_by_name = {name: (cell, pins) for name, cell, pins in cells}
    order = sorted(cells, key=lambda c: -sum(1 for n in c[2].values() if n in fixed))
    chosen = {}
    taken = set()

    def best_spare(name, cell):
        options = []
        for rank, (kind, pin_map, ties) in enumerate(SUBSTITUTES[cell]):
            for spare, master, x, y, group in spares:
                if master != kind or spare in taken:
                    continue
                points = ends(name, chosen)
                worst = max((distance((x, y), p) for p in points), default=0.0)
                total = sum(distance((x, y), p) for p in points)
                options.append((worst > args.reach, total + 40.0 * rank, worst, spare, kind, pin_map, ties, (x, y), group))
        if not options:
            raise SystemExit(f'metal assign: no free spare can take {name} ({cell})')
        options.sort(key=lambda o: o[:3])
        return options[0]

    for name, cell, _ in order:
        option = best_spare(name, cell)
        chosen[name] = option[3:]
        taken.add(option[3])

    # Two rounds of improvement, each cell again with the others placed
    for _ in range(2):
        for name, cell, _ in order:
            taken.discard(chosen[name][0])
            del chosen[name]
            option = best_spare(name, cell)
            chosen[name] = option[3:]
            taken.add(option[3])

    # Legs and their check
    legs = []
    patch_nets = set()
    for name, cell, pins in cells:
        spare, kind, pin_map, ties, place, group = chosen[name]
        for pin, net in pins.items():
            if pin in OUTPUTS:
                for load in loads_of[net]:
                    legs.append((net, spare, chosen[load][0], distance(place, chosen[load][4])))
                if net in fixed:
                    legs.append((net, spare, ports[net][2], distance(place, fixed[net][1])))
            elif net in fixed:
                legs.append((net, ports[net][2], spare, distance(place, fixed[net][1])))
            patch_nets.add(net)
    over = [leg for leg in legs if leg[3] > args.reach]

    with open(args.out, 'w') as out:
        out.write('# Spare assignment of the metal-only patch; generated by scripts/metal_assign.py\n')
        for name, cell, pins in cells:
            spare, kind, pin_map, ties, place, group = chosen[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if net in ports:
                    kind_of_port, released, where = ports[net]
                    target = f'new:metal_{re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")}' if kind_of_port == 'output' else released
                else:
                    target = f'new:metal_n{net.strip("_")}'
                connections.append(f'{pin_map[pin]}={target}')
            for pin, level in sorted(ties.items()):
                connections.append(f'{pin}=tie:{level}')
            out.write(f'cell {spare} {kind} {name} {cell} ' + ' '.join(connections) + '\n')
        for port, (kind_of_port, released, where) in sorted(ports.items()):
            if kind_of_port == 'output':
                out.write(f'move {where} new:metal_{re.sub(r"[^A-Za-z0-9]+", "_", port).strip("_")}\n')

    with open(args.table, 'w') as out:
        out.write('patch_cell,patch_master,spare,spare_master,group,x_um,y_um,worst_leg_um\n')
        for name, cell, pins in cells:
            spare, kind, pin_map, ties, place, group = chosen[name]
            worst = max(leg[3] for leg in legs if spare in (leg[1], leg[2]))
            out.write(f'{name},{cell},{spare},{kind},{group},{place[0]:.2f},{place[1]:.2f},{worst:.1f}\n')
        out.write('\nnet,from,to,leg_um\n')
        for net, start, end, length in sorted(legs, key=lambda leg: -leg[3]):
            out.write(f'{net},{start},{end},{length:.1f}\n')

    longest = max(legs, key=lambda leg: leg[3])
    groups = sorted({chosen[name][5] for name in chosen})
    other = sum(1 for name in chosen if chosen[name][1] != cells_by_name[name][0])
    print(f'metal assign: {len(cells)} patch cells on spares of groups {" ".join(groups)}, {other} on another cell')
    print(f'metal assign: longest leg {longest[3]:.1f} um ({longest[0]}: {longest[1]} to {longest[2]}), reach {args.reach:.0f} um')
    if over:
        for net, start, end, length in over:
            print(f'metal assign: leg over the reach: {net} {start} to {end} {length:.1f} um')
        sys.exit(1)


if __name__ == '__main__':
    main()
