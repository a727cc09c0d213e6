#!/usr/bin/env python3
"""Netlist patch of release 1.4 on the routed 1.3 top, written in the lists
that the 1.4 patch stage reads (flow/fix/patch.tcl).

The change is small and fixed, so it is given here cell by cell rather than
found by comparing netlists. Released cells are looked up in the 1.3 top's
final netlist by register name or by the port they drive, and the new
registers take the names that synthesis of the 1.4 sources gives them. The
equivalence checks of sign-off prove the result against the 1.4 sources.

usage: fix_patch.py START.v SYNTH.v ASSIGN OUT.tcl LEF [LEF ...]

START is the 1.3 top's final netlist, SYNTH the 1.4 synthesis netlist and
ASSIGN the 1.3 fix's spare assignment (scripts/metal_assign.py), whose
gates make REVISION.
"""

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import read_lef_pins, read_netlist  # noqa: E402

class Netlist:
    def __init__(self, path, outputs, buses):
        self.path = path
        self.ports, self.insts = read_netlist(path, buses)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, conns) in self.insts.items():
            for pin, net in conns.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def register(self, base):
        """The one register whose name, without synthesis's suffix, is base"""
        found = [name for name in self.insts if name.split("$")[0] == base]
        if len(found) != 1:
            raise SystemExit(f"{self.path}: {len(found)} registers named {base}")
        return found[0]

    def net(self, inst, pin):
        conns = self.insts[inst][1]
        if pin not in conns:
            raise SystemExit(f"{self.path}: {inst} has no pin {pin}")
        return conns[pin]

    def source(self, net):
        """The released pin that drives a net, as a reference"""
        if net not in self.driver:
            raise SystemExit(f"{self.path}: no cell drives {net}")
        return ("pin",) + self.driver[net]

    def port_buffer(self, port):
        """The buffer that drives an output port"""
        if port not in self.driver:
            raise SystemExit(f"{self.path}: no cell drives port {port}")
        name, pin = self.driver[port]
        master = self.insts[name][0]
        if not master.startswith("sg13g2_buf_") or pin != "X":
            raise SystemExit(f"{self.path}: port {port} is driven by {master} {name}, not a buffer")
        return name


def read_register_names(path):
    """Register instance names of a synthesis netlist. Names such as
    core_ready$_DFF_PP0_ are plain identifiers there, not escaped ones."""
    names = {}
    for found in re.finditer(r"^\s*sg13g2_\w*df\w*\s+(\\\S+|[\w$]+)\s*\(", open(path).read(), re.M):
        name = found.group(1).lstrip("\\")
        names.setdefault(name.split("$")[0], []).append(name)
    return names


def read_assign(path):
    """Spare cells of the 1.3 fix with their pins' nets, and the read-data
    register that each of its outputs drives"""
    cells = {}
    moves = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "cell":
            cells[words[1]] = dict(word.split("=", 1) for word in words[5:])
        elif words and words[0] == "move":
            moves[words[2]] = words[1].split("$")[0]
    return cells, moves


def main():
    start_path, synth_path, assign_path, out_path, *lefs = sys.argv[1:]
    outputs, buses = read_lef_pins(lefs)
    start = Netlist(start_path, outputs, buses)
    synth_registers = read_register_names(synth_path)

    def synth_register(base):
        found = synth_registers.get(base, [])
        if len(found) != 1:
            raise SystemExit(f"{synth_path}: {len(found)} registers named {base}")
        return found[0]

    spares, moves = read_assign(assign_path)

    def q(base):
        return start.source(start.net(start.register(base), "Q"))

    def new(net):
        return ("new", net)

    # Reset leaves near the register block, and the test-mode select of its
    # reset synchronizer
    cfg_reset = start.source(start.net(start.register("u_regs.status_wait"), "RESET_B"))
    core_reset = start.source(start.net(start.register("u_core_ctrl.status_acknowledge"), "RESET_B"))
    # The bypass mux after u_cfg_reset.stage2, through any buffers the flow added
    nets = [start.net(start.register("u_cfg_reset.stage2"), "Q")]
    muxes = []
    for net in nets:
        for name, _ in start.loads[net]:
            master = start.insts[name][0]
            if master.startswith("sg13g2_mux2_"):
                muxes.append(name)
            elif master.startswith("sg13g2_buf_"):
                nets.append(start.net(name, "X"))
    if len(muxes) != 1:
        raise SystemExit(f"{start_path}: {len(muxes)} test-mode muxes on u_cfg_reset.stage2")
    test_select = start.source(start.net(muxes[0], "S"))

    # The clock leaf of the register block with the fewest sinks, which the
    # four new flops join
    leaves = defaultdict(int)
    for name, (master, conns) in start.insts.items():
        if name.startswith("u_regs.") and master.startswith("sg13g2_sdfrbp") and "clk_cfg" in conns.get("CLK", ""):
            leaves[conns["CLK"]] = len(start.loads[conns["CLK"]])
    if not leaves:
        raise SystemExit(f"{start_path}: no clk_cfg leaf of the register block")
    leaf = min(sorted(leaves), key=lambda net: leaves[net])
    if leaves[leaf] + 4 > 8:
        raise SystemExit(f"{start_path}: every clk_cfg leaf of the register block has over four sinks")
    clock = start.source(leaf)

    cells = []
    rewired = []

    # The core's reset on clk_cfg: asserted with it, released by two flops
    stage1 = synth_register("u_cfg_core_reset.stage1")
    stage2 = synth_register("u_cfg_core_reset.stage2")
    cells.append((stage1, "sg13g2_dfrbpq_1",
                  {"CLK": [clock], "D": [("tie", "sg13g2_tiehi")],
                   "RESET_B": [core_reset], "Q": [("out", "u_cfg_core_reset.stage1")]}))
    cells.append((stage2, "sg13g2_dfrbpq_1",
                  {"CLK": [clock], "D": [new("u_cfg_core_reset.stage1")],
                   "RESET_B": [core_reset], "Q": [("out", "u_cfg_core_reset.stage2")]}))
    cells.append(("u_cfg_core_reset.bypass", "sg13g2_mux2_1",
                  {"A0": [new("u_cfg_core_reset.stage2")], "A1": [core_reset],
                   "S": [test_select], "X": [("out", "cfg_core_rst_n")]}))

    # The gate opens one edge after the synchronizer releases
    cells.append((synth_register("core_ready"), "sg13g2_dfrbpq_1",
                  {"CLK": [clock], "D": [("tie", "sg13g2_tiehi")],
                   "RESET_B": [new("cfg_core_rst_n")], "Q": [("out", "core_ready")]}))

    # Status answer, and the gate on the port's acknowledge
    cells.append((synth_register("u_regs.status_answer"), "sg13g2_dfrbpq_1",
                  {"CLK": [clock], "D": [q("u_regs.status_wait")],
                   "RESET_B": [cfg_reset], "Q": [("out", "u_regs.status_answer")]}))
    cells.append(("answer.valid", "sg13g2_nand2b_1",
                  {"A_N": [new("core_ready")], "B": [new("u_regs.status_answer")],
                   "Y": [("out", "answer_valid")]}))
    buffer = start.port_buffer("cfg_ack")
    cells.append(("answer.gate", "sg13g2_and2_1",
                  {"A": [start.source(start.net(buffer, "A"))], "B": [new("answer_valid")],
                   "X": [("out", "answer_ack")]}))
    rewired.append((buffer, "A", [new("answer_ack")]))

    # REVISION 0x00000104 on the 1.3 fix's gates. Each set bit is
    # rdata_next | term, made by a NOR of the two and an inverter. Bit 0's
    # NOR takes a tied-low term, and bit 1's NOR and inverter move to bit 2.
    def driver_of(net):
        found = [name for name, pins in spares.items() if pins.get("Y") == net]
        if len(found) != 1:
            raise SystemExit(f"{assign_path}: {len(found)} spares drive {net}")
        return found[0]

    legs = {}
    for output, register in moves.items():
        inverter = driver_of(output)
        nor = driver_of(spares[inverter]["A"])
        legs[register] = (inverter, nor)
    if set(legs) != {"u_regs.cfg_rdata[0]", "u_regs.cfg_rdata[1]", "u_regs.cfg_rdata[8]"}:
        raise SystemExit(f"{assign_path}: the fix drives {sorted(legs)}")
    terms = [{net for net in spares[nor].values() if net.startswith("new:")} - {spares[nor]["Y"]}
             for _, nor in legs.values()]
    term = set.intersection(*terms)
    if len(term) != 1:
        raise SystemExit(f"{assign_path}: no single term net shared by the three NORs")
    term = term.pop()

    def pin_of(nor, kind):
        """The NOR's pin that carries the term, or the released next state"""
        found = [pin for pin, net in spares[nor].items()
                 if pin != "Y" and (net == term if kind == "term" else not net.startswith(("new:", "tie:")))]
        if len(found) != 1:
            raise SystemExit(f"{assign_path}: {nor} has {len(found)} {kind} pins")
        return found[0]

    bit1 = start.register("u_regs.cfg_rdata[1]")
    bit2 = start.register("u_regs.cfg_rdata[2]")
    _, nor0 = legs["u_regs.cfg_rdata[0]"]
    inverter1, nor1 = legs["u_regs.cfg_rdata[1]"]
    next1_pin = pin_of(nor1, "next")
    rewired.append((nor0, pin_of(nor0, "term"), [("tie", "sg13g2_tielo")]))
    rewired.append((nor1, next1_pin, [start.source(start.net(bit2, "D"))]))
    rewired.append((bit1, "D", [start.source(spares[nor1][next1_pin])]))
    rewired.append((bit2, "D", [("pin", inverter1, "Y")]))

    def word(text):
        return "{" + text + "}"

    def refs_text(refs):
        return "{" + " ".join("{" + " ".join(word(part) for part in ref) + "}" for ref in refs) + "}"

    registers = [cell for cell in cells if cell[1].startswith("sg13g2_dfrbpq")]
    gates = [cell for cell in cells if cell not in registers]
    with open(out_path, "w") as out:
        out.write(f"# Generated by scripts/fix_patch.py from {start_path}, {synth_path} and {assign_path}\n")
        out.write(f"# gates {len(gates)}, registers {len(registers)}, reconnected pins {len(rewired)}\n")
        out.write("set eco_cells {\n")
        for name, master, pins in gates + registers:
            text = " ".join(f"{pin} {refs_text(refs)}" for pin, refs in pins.items())
            out.write(f"  {word(name)} {master} {{{text}}}\n")
        out.write("}\n")
        out.write("set eco_rewired {\n")
        for name, pin, refs in rewired:
            out.write(f"  {word(name)} {pin} {refs_text(refs)}\n")
        out.write("}\n")
    print(f"fix patch: {len(gates)} gates, {len(registers)} registers, {len(rewired)} pins reconnected")


if __name__ == "__main__":
    main()
