=========================================
Spare cells of release 1.2
=========================================

Release 1.2 puts spare-cell groups into the released routed tile
(``build/trg_tile/6_final.odb``, release 1.0) and the released routed top
(``build/inari_trg_eco/6_final.odb``, release 1.1), each into a build folder
of its own (``doc/spec.rst``, Spare cells). No released cell moves or changes
size, and the tie nets are the only new nets.

======================  ==================================  ==============================================
Step                    Script                              Does
======================  ==================================  ==============================================
plan                    ``scripts/spare_plan.py plan``      group centres from the released DEF, then a
                                                            free site for every cell
``8_1_spare``           ``flow/spare/insert.tcl``           fill out, cells in, legalizer check, tie nets,
                                                            global routes of the tie nets
``8_2_route``           ``flow/spare/route.tcl``            fill, detailed routing, antennas, released
                                                            clock nets that grew wired again; saved as
                                                            ``5_3_eco``
``6_final``             ``flow/scripts/finish.tcl``         the flow's own final stage, then the GDS merge
map                     ``scripts/spare_plan.py map``       groups, reach, moved cells, rewired nets
======================  ==================================  ==============================================

Figures are from the development builds of this record's commit. The
release run (``runs/release_1_2.rst``) gives the sign-off figures.

Placement
=========

The first plan placed every group by its lattice centre alone. At the top,
the router then rewired 949 released nets, 126 of them clock nets, to reach
the new cells' pins, and lengthened the leaf ``eco_clknet_14`` of the
snapshot registers from 592 to 652 um. The 1.2 top's sign-off failed its
clock slew limit on that leaf at the typical corner (157 ps against 150 ps on
``u_core_ctrl.snapshot_hit_time[14]``). Wiring the grown clock nets again
did not bring them back: after two more rounds the leaf was at 684 um.
The tile's first build rewired 110 nets, eight of them clock nets.

The fix keeps the spares off the clock wires: the plan takes every clock
wire and via on Metal1 and Metal2, with 1 um around it, out of the free
sites. With that, no released clock net grew at either level, and the
rewired nets fell to 92 (tile, none a clock net) and 171 (top, three clock
nets, none longer).

==========================  =============  =============
Figure                      Tile           Top
==========================  =============  =============
Groups                      22             21
Cells added                 462            441
Tie nets added              132            126
Released cells moved,       0, 0, 0        0, 0, 0
resized, removed
Spares the legalizer moved  0              14 (a site or
                                           a row)
Largest distance from a     157.4 um       288.9 um
row point to a group
Reach                       160 um         290 um
Largest distance of a cell  118.2 um       156.1 um
from its group's centre
Largest distance to the     187.7 um       307.6 um
nearest spare flop
Released nets rewired       92             171
(clock nets)                (0)            (3)
Clock nets grown            0              0
Antenna violations          0              0
==========================  =============  =============

The spare flops stand furthest from their groups' centres, since a flop
needs 35 free sites in one gap, and the tile's section regions have few.
At the top, the groups that serve the tile band place most of their cells
in the SRAM logic row.

Timing
======

The flow's own extraction, before (the released level) and after, in ns:

=====================  =========  =========  =========  =========
Figure                 Tile 1.0   Tile 1.2   Top 1.1    Top 1.2
=====================  =========  =========  =========  =========
Setup, slow            0.166      0.170      0.262      0.258
Hold, slow             0.264      0.263      0.235      0.235
Setup, fast            1.993      1.989      2.501      2.501
Hold, fast             0.083      0.083      0.096      0.096
Utilization            71.8%      72.8%      88.6%      88.7%
=====================  =========  =========  =========  =========

The top's utilization here is the flow's, cells over the whole core with
the tiles and SRAMs counted. The tile's timing views change by at most
12.4 ps (``scripts/lib_compare.py``, slow corner, the setup constraint of
``thr_in[1]``). That input's buffer drives a 128 fF net up the tile, which
the spare stage did not rewire; the net gained 2 fF of coupling to the
wires beside it, and the buffer's delay grew from 0.647 to 0.657 ns. The
tile's LEF is the same file as 1.0's.

Not done
========

No metal-only fix was tried on the spares. The spare flops are further from
some row points than the reach (187.7 um in the tile, 307.6 um at the top).
Fill is left to the chip as in 1.0 and 1.1.
