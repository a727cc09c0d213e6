#!/usr/bin/env python3
"""Netlist patch for a functional ECO. Compares the released synthesis
netlist with the patched one and writes, as Tcl lists, the gates to add, the
register and macro pins to reconnect and the new registers.

Synthesis restructures logic well away from a change, so gates are not
matched by name or structure. Every net of both netlists is simulated on the
same random values of the ports and register outputs. A register pin whose
value differs is reconnected, and its fan-in is copied from the patched
netlist back to the first nets that have an equal released net. Matches
rest on simulation, so the result is proved by the equivalence check.

usage: eco_patch.py OLD.v NEW.v OUT.tcl EXACT LIBERTY LEF [LEF ...]

EXACT lists registers (names, or prefixes ending in *) whose cones are copied whole, for
logic that random values cannot tell apart from the released netlist's.
"""

import hashlib
import random
import re
import sys
from collections import defaultdict

# Cells matched by name between the two netlists: registers, latches, clock
# gates and macros. Everything else is combinational.
BOUNDARY = re.compile(r"sg13g2_(s?dfrbp|dll|dlh|slgcp|lgcp)|RM_IHPSG13|trg_tile")
TIES = {"sg13g2_tiehi": ("L_HI", 1), "sg13g2_tielo": ("L_LO", 0)}
PATTERNS = 65536
MASK = (1 << PATTERNS) - 1
# A net must take each value this often to be matched by its simulation
LEAST = 64


def read_lef_pins(paths):
    """Direction and bus width of every pin of every macro"""
    outputs = defaultdict(set)
    buses = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
                bus = re.fullmatch(r"(.+)\[(\d+)\]", pin)
                if bus:
                    name, bit = bus.group(1), int(bus.group(2))
                    buses[macro][name] = max(buses[macro].get(name, -1), bit)
            elif words[0] == "DIRECTION" and pin:
                if words[1] == "OUTPUT":
                    outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs, buses


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_concat(text):
    text = text.strip()
    if text.startswith("{"):
        return [unescape(part) for part in re.findall(r"\\\S+\s|[^\s,{}]+", text[1:-1])]
    return [unescape(text)]


def read_netlist(path, buses):
    """Ports, and each instance's master and pin-to-net map, bit by bit"""
    text = open(path).read()
    body = text[text.index(";") + 1:]
    ports = {"input": [], "output": []}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports[kind] += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports[kind].append(name)
    insts = {}
    cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in cell.findall(body):
        if master in ("input", "output", "wire", "module"):
            continue
        conns = {}
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?=,\s*\.|\s*$)", pins, re.S):
            nets = split_concat(net)
            if len(nets) == 1 and pin not in buses.get(master, {}):
                conns[pin] = nets[0]
            else:
                high = buses[master][pin]
                if len(nets) != high + 1:
                    raise SystemExit(f"{path}: {name} .{pin}: {len(nets)} nets for {high + 1} bits")
                for bit, bit_net in zip(range(high, -1, -1), nets):
                    conns[f"{pin}[{bit}]"] = bit_net
        insts[unescape(name)] = (master, conns)
    return ports, insts


def read_functions(path):
    """Output pin functions of the combinational cells, as Python expressions"""
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell and pin:
            text = found.group(1)
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            functions.setdefault(cell, {})[pin] = text
    return functions


def bus_of(name):
    """The bus and bit of a port or register output, if it has one"""
    key = name[1] if name[0] == "port" else name[1].split("$")[0]
    found = re.fullmatch(r"(.*)\[(\d+)\]", key)
    return (found.group(1), int(found.group(2))) if found else (key, 0)


def word(seed, bits):
    return random.Random(seed).getrandbits(bits)


def value_of(name):
    """Random values, in four parts: uniform, biased towards 0, biased
    towards 1, and each bus holding a small number or its complement while
    single bits lean to 1 (to reach address decodes and counter ends with
    their qualifiers set)"""
    quarter = PATTERNS // 4
    full = (1 << quarter) - 1
    seed = int.from_bytes(hashlib.sha256(repr(name).encode()).digest()[:8], "little")
    uniform = word(seed, quarter)
    low = word(seed + 1, quarter) & word(seed + 2, quarter) & word(seed + 3, quarter)
    high = ~(word(seed + 4, quarter) & word(seed + 5, quarter) & word(seed + 6, quarter)) & full
    bus, bit = bus_of(name)
    if bus == (name[1] if name[0] == "port" else name[1].split("$")[0]):
        small = ~(word(seed + 7, quarter) & word(seed + 8, quarter) & word(seed + 9, quarter)) & full
    else:
        bus_seed = int.from_bytes(hashlib.sha256(bus.encode()).digest()[:8], "little")
        generator = random.Random(bus_seed)
        small = 0
        for index in range(quarter):
            number = generator.randrange(64)
            if generator.random() < 0.5:
                number = ~number
            small |= ((number >> bit) & 1) << index
    return uniform | (low << quarter) | (high << 2 * quarter) | (small << 3 * quarter)


def simulate(ports, insts, outputs, functions, released=None):
    """Each net's value on every pattern, each net's driver, and the nets
    that depend on a register that the released netlist lacks"""
    values = {}
    driver = {}
    fresh = set()
    for port in ports["input"]:
        values[port] = value_of(("port", port))
        driver[port] = ("port", port)
    for name, (master, conns) in insts.items():
        for pin, net in conns.items():
            if pin not in outputs[master]:
                continue
            if BOUNDARY.match(master):
                values[net] = value_of(("pin", name, pin))
                driver[net] = ("pin", name, pin)
                if released is not None and name not in released:
                    fresh.add(net)
            elif master in TIES:
                values[net] = MASK if TIES[master][1] else 0
                driver[net] = ("tie", master)
            else:
                driver[net] = ("gate", name, pin)
    pending = [name for name, (master, _) in insts.items()
               if not BOUNDARY.match(master) and master not in TIES]
    while pending:
        left = []
        for name in pending:
            master, conns = insts[name]
            inputs = {pin: net for pin, net in conns.items() if pin not in outputs[master]}
            if any(net not in values for net in inputs.values()):
                left.append(name)
                continue
            scope = {pin: values[net] for pin, net in inputs.items()}
            depends = any(net in fresh for net in inputs.values())
            for pin, net in conns.items():
                if pin in outputs[master]:
                    values[net] = eval(functions[master][pin], {}, scope) & MASK
                    if depends:
                        fresh.add(net)
        if len(left) == len(pending):
            raise SystemExit(f"combinational loop or undriven net among {len(left)} gates, e.g. {left[0]}")
        pending = left
    return values, driver, fresh


def telling(value):
    ones = bin(value).count("1")
    return LEAST <= ones <= PATTERNS - LEAST


def listed(name, pattern):
    """A register's name without synthesis's suffix, or a prefix ending in *"""
    if pattern.endswith("*"):
        return name.startswith(pattern[:-1])
    return name.split("$")[0] == pattern


def tcl_word(text):
    return "{" + text + "}"


def main():
    old_path, new_path, out_path, exact_path, liberty, *lefs = sys.argv[1:]
    exact = [line.split()[0] for line in open(exact_path) if line.strip() and not line.startswith("#")]
    outputs, buses = read_lef_pins(lefs)
    functions = read_functions(liberty)
    old_ports, old = read_netlist(old_path, buses)
    new_ports, new = read_netlist(new_path, buses)
    if old_ports != new_ports:
        raise SystemExit("the ports differ: a functional ECO keeps the pins")
    old_values, old_driver, _ = simulate(old_ports, old, outputs, functions)
    new_values, new_driver, fresh = simulate(new_ports, new, outputs, functions, set(old))

    # Released nets by value; drivers that synthesis made are preferred over
    # buffers, which the flow may have removed
    by_value = defaultdict(list)
    for net, value in old_values.items():
        if telling(value):
            by_value[value].append(old_driver[net])
    for value in by_value:
        by_value[value].sort(key=lambda ref: (ref[0] != "pin", ref[0] != "port",
                                              "buf" in old.get(ref[1], ("",))[0] if ref[0] == "gate" else False))

    new_gates = {}
    order = []

    def resolve(net, exact=False):
        """Released nets that carry this net's value, or the new gate that
        drives it. An exact cone is copied whole up to registers and ports,
        and its gates and nets take an x. prefix."""
        ref = new_driver[net]
        if ref[0] == "port":
            return [ref]
        if ref[0] == "tie":
            return [ref]
        if ref[0] == "pin":
            if ref[1] in old:
                return [ref]
            return [("new", net)]
        # A net fed by a new register is new logic, however rarely that
        # register shows in its value
        value = new_values[net]
        if not exact and net not in fresh and telling(value) and value in by_value:
            return by_value[value][:4]
        prefix = "x." if exact else ""
        name = prefix + ref[1]
        if name not in new_gates:
            new_gates[name] = None
            master, conns = new[ref[1]]
            pins = {}
            for pin, pin_net in sorted(conns.items()):
                if pin in outputs[master]:
                    pins[pin] = [("out", prefix + pin_net)]
                else:
                    pins[pin] = resolve(pin_net, exact)
            new_gates[name] = (master, pins)
            order.append(name)
        return [("new", prefix + net)]

    # Registers and macros of the release whose inputs now carry other values
    rewired = []
    added_registers = []
    for name, (master, conns) in sorted(new.items()):
        if not BOUNDARY.match(master):
            continue
        if name not in old:
            added_registers.append(name)
            continue
        old_master, old_conns = old[name]
        if old_master != master:
            raise SystemExit(f"{name}: {old_master} became {master}")
        for pin, net in sorted(conns.items()):
            if pin in outputs[master]:
                continue
            old_value = old_values[old_conns[pin]]
            if new_values[net] != old_value or not (telling(old_value) or old_value in (0, MASK)):
                rewired.append((name, pin, resolve(net, any(listed(name, pattern) for pattern in exact))))
    for name in old:
        if BOUNDARY.match(old[name][0]) and name not in new:
            raise SystemExit(f"{name}: a released register is gone")
    register_pins = {}
    for name in added_registers:
        master, conns = new[name]
        pins = {}
        for pin, net in sorted(conns.items()):
            if pin in outputs[master]:
                pins[pin] = [("out", net)]
            else:
                pins[pin] = resolve(net)
        register_pins[name] = (master, pins)
    for port in new_ports["output"]:
        if new_values[port] != old_values[port]:
            raise SystemExit(f"output {port} changed value, which this patch does not carry")

    def refs_text(refs):
        return "{" + " ".join("{" + " ".join(tcl_word(part) for part in ref) + "}" for ref in refs) + "}"

    with open(out_path, "w") as out:
        out.write(f"# Generated by scripts/eco_patch.py from {old_path} and {new_path}\n")
        out.write(f"# gates {len(order)}, registers {len(added_registers)}, reconnected pins {len(rewired)}\n")
        out.write("# Each pin lists where it connects: a released pin, port or tie, or a net of the patch\n")
        out.write("set eco_cells {\n")
        for name in order + added_registers:
            master, pins = new_gates.get(name) or register_pins[name]
            text = " ".join(f"{pin} {refs_text(refs)}" for pin, refs in pins.items())
            out.write(f"  {tcl_word(name)} {master} {{{text}}}\n")
        out.write("}\n")
        out.write("set eco_rewired {\n")
        for name, pin, refs in rewired:
            out.write(f"  {tcl_word(name)} {pin} {refs_text(refs)}\n")
        out.write("}\n")
    cells = defaultdict(int)
    for name in order:
        cells[name.removeprefix("x.").split(".")[0]] += 1
    print(f"eco patch: {len(order)} gates, {len(added_registers)} registers, "
          f"{len(rewired)} pins reconnected on {len(set(r[0] for r in rewired))} cells")
    print("gates by module: " + ", ".join(f"{module} {count}" for module, count in sorted(cells.items())))
    print("reconnected: " + ", ".join(sorted(set(f"{r[0]}/{r[1]}" for r in rewired))[:60]))


if __name__ == "__main__":
    main()
