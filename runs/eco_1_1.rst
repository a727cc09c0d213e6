===========================================
Functional ECO of release 1.1 (HIT_TIME)
===========================================

Release 1.1 adds HIT_TIME and HIT_CHANNELS to the top's register block
(``doc/spec.rst``, Hit time and channels). The change goes into the released
routed top, ``build/inari_trg/6_final.odb`` of release 1.0, as a functional
ECO: the tiles, their views, the pins, the outline and every released cell's
place stay as they are. ``make inari_trg_eco-final`` runs it into
``build/inari_trg_eco``:

==============  ==================================  ============================================
Step            Script                              Does
==============  ==================================  ============================================
patch           ``eco/release_1_1.patch``           applied to copies of ``rtl/`` and ``tb/`` in
                                                    ``build/eco/src``
synthesis       ``tools/synth.tcl``                 the patched top, as for the release
netlist patch   ``scripts/eco_patch.py``            gates, registers and pins to reconnect
``7_1_patch``   ``flow/eco/patch.tcl``              netlist edits, placement of new cells, clock,
                                                    scan, repair on estimates, global routes
``7_2_route``   ``flow/eco/route.tcl``              fill, detailed routing, antennas, detours
``7_3_repair``  ``flow/eco/repair.tcl``             repair rounds on the extraction, saved as
                                                    ``5_3_eco``
``6_final``     ``flow/scripts/finish.tcl``         the flow's own final stage, then the GDS merge
==============  ==================================  ============================================

Figures below are from the release 1.1 run (``runs/release_1_1.rst``, a
clean build of ``6df56c5``). A development build of ``a7952b3`` gave the
same figures at every stage, and the same 223 removed cells.

Netlist patch
=============

No tool computes a functional patch, and synthesis of the patched top does
not keep the released structure: the readout, which the patch does not
touch, came out with 1,256 gates against 1,272, under other names. So gates
are not matched by name or structure. ``eco_patch.py`` simulates every net of
both synthesis netlists on the same 65,536 random values of the ports and
register outputs (a quarter uniform, a quarter biased to 0, a quarter to 1,
and a quarter with every bus holding a small number or its complement). A
register or macro pin whose value differs is reconnected. Its fan-in is
copied from the patched netlist back to the first nets that a released net
matches in value, or that a new register drives.

Random values rarely reach the register port's read decode, which needs the
address and three qualifiers at once. Matched by value, the equivalence
check found read-data bits 14, 17 to 20 and 23 wrong in one draw and 16 to 18
in another. The cones of bits 14 and 16 to 23 are therefore copied whole
(``eco/exact_cones.txt``). Copying the whole register block that way crowded
its placement region past what the router could wire (4,787 violations
left), so only those nine are listed. The sign-off command's equiv and rtl
checks and the equivalence checker's own proof (``eco_equivalence``) prove
the result.

==============================  ======
Patch (``eco_patch.log``)
==============================  ======
Synthesis of the patched top    6,407 cells, 2,834 registers (release 6,180 and 2,725)
Gates added                     486 (coincidence 146, core control 2, register block 338)
Registers added                 109
Released pins reconnected       40 (32 read-data bits, ``cfg_ack``, ``status_request``,
                                ``status_wait``, ``apply`` and four clock-gate enables)
==============================  ======

Layout
======

The patch stage locks every released cell, removes the released gates that
no longer reach anything (223, with their antenna diodes), and places each
new cell at the mean of the cells on its nets, moved to the nearest 10 um
bin that stays under 70% use, before the legalizer. New flops become scan
flops. Their clock comes from copies of the nearest leaf driver of their
own clock, on the same parent net, so they sit at the depth of the released
registers; a parent that is full gets a copy of its own driver first. The 73
new ``clk_core`` flops join scan chain 6 ahead of
``u_core_ctrl.settings_load``, and the 36 snapshot copies join chain 7 ahead
of ``u_core_ctrl.snapshot_events[12]``.

Repair runs with every released cell locked and ``dont_touch``. The router's
repair moved some cells that were only ``dont_touch``, and it named new
buffers after released ones that the patch had removed (``hold5944``), which
the frozen check would take for a moved cell. Such cells are renamed.

============================  ==============  ==============  ============  ==========
Stage                         Cells added     Cells removed   Nets wired    Setup/hold
                                                              again         (ns)
============================  ==============  ==============  ============  ==========
Release 1.0 final (flow)      -               -               -             0.255 /
                                                                            0.103
``7_1_patch`` before repair   650             223             -             0.414 /
(placement estimate)                                                        0.034
``7_1_patch`` after repair    792             223             1,260         0.768 /
(global route estimate)                                                     0.093
``7_2_route``                 792             223             +6 clock      -
                                                              detours
``7_3_repair``, extracted     792             223             no round      0.262 /
                                                              needed        0.096
============================  ==============  ==============  ============  ==========

No released cell moved or changed size in any stage (``cells_moved 0``,
``cells_resized 0`` in ``7_1_patch.eco.txt``). The 792 new cells are the 486
gates and 109 registers of the patch, 19 clock drivers, 36 delay cells and
142 repair buffers.

Setup is the slow corner and hold the fast corner, from the flow's scaled
extraction. The first detailed route took six released clock nets on a
detour (a leaf from 516 to 816 um, which broke the clock slew limit at
sign-off); they are wired again once the rest has settled, and none is left
over 1.2 times its released length.

Snapshot hold
=============

The snapshot copies sit on the snapshot's gated clock, which reaches them
about 0.7 ns after the hit registers' clock. The flow, with two corners
loaded, read their hold at +0.25 ns; sign-off, one corner at a time, read
-0.063 ns at the slow corner on ``hit_time[22]`` to
``snapshot_hit_time[22]``. Each copy's data input now takes a delay cell
(``sg13g2_dlygate4sd3_1``), since the path has a whole period for setup.

Clock insertion
===============

Late arrival at the ``clk_core`` registers' clock pins, from
``scripts/eco_clock.py`` on the clock-insertion tables of the ECO top (ns):

======  ==========  =====  =====  =====  =====
Corner  Registers   Pins   Min    Mean   Max
======  ==========  =====  =====  =====  =====
slow    released    2,366  2.355  2.500  2.869
slow    new         109    2.271  2.544  2.979
fast    released    2,366  0.930  0.979  1.145
fast    new         109    0.905  1.011  1.181
======  ==========  =====  =====  =====  =====

The new registers' latest arrival is 0.109 ns after the released registers'
at the slow corner (the snapshot copies behind the gate), and their earliest
0.084 ns before.

Scan
====

Chains 6 and 7 grow from 1,963 and 1,962 to 2,036 and 1,998 flops, and the
shift simulation counts 15,810 flops on the eight chains (15,701 in release
1.0). Every flop is on a chain and every clock gate opens in shift
(``eco_scan_database``).

Not done
========

The ECO's fill, like the release's, leaves layer density to the chip. The
reference model does not compute HIT_TIME or HIT_CHANNELS; the bench checks
them against its own model.
