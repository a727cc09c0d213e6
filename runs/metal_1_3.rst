==========================================
Release 1.3: REVISION as a metal-only fix
==========================================

Release 1.3 adds ``REVISION`` (0x0009, 0x00000103) to the routed 1.2 top
by changing wires and vias only (``doc/spec.rst``, Revision and Metal-only
fix). The figures below are from the development build of the stages in
``flow/metal`` on the 1.2 top of the same session, and from the sign-off
run on it. The release run repeats the build from a clean checkout
(``runs/release_1_3.rst``).

Patch
=====

The change touches the next state of ``cfg_rdata[0]``, ``[1]`` and ``[8]``
only. Written over released register outputs it is a 21-literal AND and
three ORs, about 25 two-input gates, while only two groups (g06 and g13)
lie within reach of the register block. ``scripts/metal_patch.py search``
found released nets that already hold most of the term. The best pair,
``u_regs._0036_`` and ``eco_u_regs._0135_``, leaves three address literals,
so the patch module (``eco/release_1_3_patch.sv``) is a five-input AND and
three ORs. ``metal_patch.py check`` proves the bound product equal to the
term over all 2,097,152 values of the 21 register outputs (0.6 s).

Synthesis onto every spare kind gave three a21oi, and no group within reach
holds more than one. Synthesis onto the groups' two-input gates and the
inverter gave 10 cells (2 NAND2, 5 NOR2, 3 inverters), and the assignment
puts three of them on other spare kinds with a tied input.

==========  ============  ========================  ================  ========
Patch cell  Cell          Spare                     Spare's cell      Leg (um)
==========  ============  ========================  ================  ========
_08_        nand2_1       spare_top_g06_nand_1      nand2_1           230.9
_09_        nor2_1        spare_top_g06_nor_0       nor2_1            223.6
_10_        nand2_1       spare_top_g06_nand_0      nand2_1           211.8
_11_        nor2_1        spare_top_g06_nor_1       nor2_1            236.2
_12_        nor2_1        spare_top_g06_oai_0       o21ai_1, B1 high  239.9
_13_        nor2_1        spare_top_g13_nor_0       nor2_1            236.2
_14_        nor2_1        spare_top_g06_aoi_0       a21oi_1, A2 high  236.5
_15_        inv_1         spare_top_g13_inv_1       inv_1             236.5
_16_        inv_1         spare_top_g13_inv_0       inv_1             239.9
_17_        inv_1         spare_top_g13_xnor_0      xnor2_1, B low    34.4
==========  ============  ========================  ================  ========

A leg runs from a net's driver to a load, Manhattan distance between cell
origins. The longest, 239.9 um (``_05_``, g06 to g13), is within the 246 um
reach of the top with the sign-off derate and the receiving pin
(``doc/spec.rst``, Reach). The assignment is ``metal_assign.csv`` in the
build folder.

Connect and route
=================

``flow/metal/connect.tcl`` moved 32 pins: the ten spares' pins off their
tie nets onto the patch nets (three inputs onto their group's tie-high net)
and the ``D`` pins of the three registers onto the new next-state nets. It
created 10 nets and took the wires off 27 nets whose pins changed. One tie
net (``spare_top_g06_lo_4``) is left without a load and keeps its tie cell.
No cell was added, removed, moved, resized or turned.

``flow/metal/route.tcl`` routed in 7 s. The router ended with 0
violations, 0 antenna violations (no bridge or jump was needed), and no
released clock net grew. The final stage found 0 wiring faults, 0 antenna
violations and 0 router rule violations.

The router moved released wires next to the new ones: the spare map after
the fix counts 256 released nets whose wiring differs from 1.2, on every
layer from Metal2 to TopMetal1. Three trial routes from the same connect
stage, outside the flow, did no better: every released net under
``dont_touch`` changed the same 256 nets, keeping the wires of the nets that
only gained pins (11 nets unwired in place of 27) changed the same 256, and
the changed nets held to Metal2 and Metal3 changed 323. The neighbours move
wherever a new wire passes. Holding them takes a route in a separate
session with the released nets as special wires, which was not done.

Masks
=====

``scripts/gds_layers.py`` compares the 1.2 and 1.3 top GDS layer by layer
(16 s):

======================================  ==============
Layers                                  1.3 against 1.2
======================================  ==============
Metal2, Metal3, Metal4, Metal5,         differ
TopMetal1
Via1, Via2, Via3, Via4, TopVia1         differ
Metal1, TopMetal2, TopVia2, pins, text  same
Activ, GatPoly, Cont, NWell, pSD and    same
every other base layer
======================================  ==============

So ten masks are cut again, Metal2 to TopMetal1 and Via1 to TopVia1. The
comparison fails on a copy with one filler moved by a site
(``tests/metal/gds_bad_input.sh``).

Timing
======

Flow timing (extracted, func) is the same as 1.2's at every corner: setup
+0.258 ns and hold +0.096 ns. The changed registers, from
``make inari_trg_metal-paths`` (func mode, one corner a session):

=============  ===================  ===================  ===================  ===================
Register       Setup slow, 1.2      Setup slow, 1.3      Hold fast, 1.2       Hold fast, 1.3
=============  ===================  ===================  ===================  ===================
cfg_rdata[0]   4.954                2.813                0.382                0.789
cfg_rdata[1]   4.642                2.933                0.399                0.799
cfg_rdata[8]   5.145                4.636                0.508                0.594
=============  ===================  ===================  ===================  ===================

The worst setup path to each register is the snapshot crossing from
``clk_core`` (a 6.667 ns datapath limit), not a ``clk_cfg`` path. For bits
0 and 1 the OR now stands at g06, so the crossing goes from the released
``o21ai_1`` near the register down 219 um to g06 and back (``_0815_`` 1.01
ns, ``spare_top_g06_aoi_0`` 1.21 ns, ``spare_top_g13_inv_1`` 0.28 ns at the
slow corner). The ORs could not stand at g13 because the select net from
g06 would then be longer than the reach. The longer paths only help hold.
Sign-off's worst hold on the development build is +0.072 ns against
+0.057 ns at 1.2, on the same path (``u_readout.g_queue[1].entry[25]`` to
the scan input of ``u_core_ctrl.staged_thr[88]``, fast corner, both
modes). The router moved the wire of the clock net
``clkbuf_6_5__f_u_core_ctrl__0004_``, whose load fell from 181.3 to
159.5 fF, so the capturing clock arrives 14.7 ps earlier. Setup stays
+0.229 ns.

The ``clk_cfg`` minimum period in the 1.3 top's slow view is 9.18 ns
against 7.42 ns at 1.2, within the 40 ns period.

Not done
========

* Released wires were not held, so 256 released nets and ten masks change.
* No capture patterns exist, so the coverage of the used spares is not
  counted.
* The 1.2 base is the one rebuilt in the same run, not a stored copy
  (R13-14).
