=====================================
Repair on the routed layout (5_3_eco)
=====================================

The first whole sign-off of the top missed setup by 0.519 ns on one readout
net and broke the slew limit on two pins of the same net, while the flow's
own final report read -0.015 ns and no slew miss. Two things were wrong. The
flow read the kit's extraction rules as they stand, which are nominal, while
sign-off times the slow corner with 1.12 times their capacitance and the
fast corner with 0.88. And nothing repaired the layout after detailed
routing, so a driver that global routing had judged fast enough stayed
undersized once its wire was extracted (an ``a22oi_1`` on 162 fF with a
2.37 ns slew).

Fix
===

The flow now writes its extraction once per corner, with the capacitance
unit of the SPEF scaled by 1.12 (slow), 1.0 (typical) and 0.88 (fast), and
reads each copy into its corner. This is done in the new stage, the final
stage, the top's mode timing, the tile's timing views and the flat timing.
With it, the flow read -0.515 ns and two slew misses on the layout that
sign-off had judged at -0.519 ns and two pins, so the two now agree.

A new stage ``5_3_eco`` follows detailed routing. It extracts the routed
layout and, while setup is under 0.15 ns or any pin breaks a slew or
capacitance limit, runs rounds of ``repair_design`` (20% margins), setup and
hold repair, and ``repair_design`` again for the weak hold buffers. Cells
that kept their master are locked while the legalizer places the new and
resized ones. Every net that touches a new, resized or moved cell, or whose
pins changed, loses its wires, and the incremental global route and the
detailed router wire those nets again. Each round is judged on a fresh
extraction. At most three rounds run.

Results
=======

All figures at the slow corner with 5% OCV, in ns, from the flow's scaled
extraction unless marked as sign-off's. The flow was rebuilt from the
floorplan, since the shared flow script changed, and the top from synthesis,
since the tile's views changed.

=========================  ===========  ===========  ========  =================
Level, point               Setup        Hold         Slew      Nets rerouted,
                                                     misses    cells added
=========================  ===========  ===========  ========  =================
top, sign-off 1            -0.519       +0.060       2         n/a
top, before ECO            +0.119       +0.073       0         n/a
top, round 1               +0.243       +0.096       1         440, 173
top, round 2               +0.255       +0.103       0         38, 14
top, sign-off (slack,      +0.206       +0.081       0         n/a
electrical only)
tile, before ECO           +0.129       +0.080       0         n/a
tile, round 1              +0.166       +0.083       0         10, 3
tile, sign-off (slack,     +0.223       +0.082       0         n/a
electrical only)
=========================  ===========  ===========  ========  =================

The top's first round left one slew miss on an SRAM address pin
(``u_ring.g_channel[3].g_bank[1].u_sram.u_macro/A_ADDR[6]``, 0.77 ns
against 0.60 ns). The incremental route of a new hold buffer's net detoured
round the crowded logic row between the SRAM rows, which the global route's
estimate had not shown, so the second round, judged on the extraction,
mended it. Router DRC after the stage: 0 at both levels. Most of the
top's new cells are hold buffers that the repair adds against the flow's
0.1 ns hold margin.

Lines from the stage log of the top::

    eco before: setup 0.119 ns, hold 0.073 ns, 0 electrical misses
    eco round 1: setup 0.243 ns, hold 0.096 ns, 1 electrical misses
    eco round 2: setup 0.255 ns, hold 0.103 ns, 0 electrical misses

Not checked here
================

Only sign-off's slack and electrical checks were run on these layouts at
this point. The whole sign-off of both levels is recorded in its own run.
