===================
Release 1.2 run
===================

``make signoff SIGNOFF_ARGS=--record`` ran as one command in a fresh clone
of ``5f70758`` with an empty build folder, on 2026-12-23 from 23:40 UTC. It
built release 1.0 from its sources to GDS, the 1.1 ECO on the routed 1.0 top
and the 1.2 spares on the routed 1.0 tile and 1.1 top, then ran the five
sign-offs in two lanes (1.0 tile, 1.0 top, 1.1 top; 1.2 tile, 1.2 top), the
strict antenna checks in a third and the project's other checks beside
them: 63 steps in 145 minutes, all passing. A development
sign-off of the 1.2 top shared the machine from its 15th to its 36th minute
(stopped to leave memory to the run), and a dry run of ``.ci/run`` for its
last 47 minutes.

``make handoff`` then built the 1.2 views on the same build: 30 files, manifest of ``5f70758`` with a clean working tree, release
1.2, the tile from ``build/trg_tile_spare`` and the top from
``build/inari_trg_spare``, the two spare maps among them.
``runs/signoff.csv`` gained the figures of the two 1.2 levels.

A dry run of ``.ci/run`` in a fresh clone of ``d2c0c9a`` with an empty
``HOME`` passed 18 of 18 steps in 54 minutes, on an otherwise idle machine.
The 1.2 steps took 96 s of it (the tile's spares through detailed routing
and its map, 65 s; the map's bad inputs, 31 s). The rest took longer than
the 24 minutes of the 1.1 dry run, the function sign-offs (23 minutes) and
the ECO route (17 minutes) most of all, so CI is well above 30 minutes
without the 1.2 top, which it leaves to ``make signoff``. The first dry
run, of ``e13a476`` during the release run, failed one step: the map's
bad-input test read the 1.2 tile's timing view, which CI does not build;
``d2c0c9a`` takes the released tile's view instead.

Verdicts
========

=======================================  ========  ==============================================
Step                                     Time (s)  Result
=======================================  ========  ==============================================
flow, both levels of 1.0 to GDS          359       pass
flow gate                                3         pass
ECO flow, patch to GDS and views, gate   904, 3    pass
spare flow, both 1.2 levels and views    129       pass
spare maps, tile and top                 7, 5      pass: 22 groups, 462 cells, reach 157.4 of
                                                   160 um; 21 groups, 441 cells, 288.9 of 290 um
sign-off, ``trg_tile``                   2,203     SIGNOFF PASS, 28 passed
sign-off, ``inari_trg`` (1.0)            1,485     SIGNOFF PASS, 30 passed, levels included
sign-off, ``inari_trg_eco`` (1.1)        2,152     SIGNOFF PASS, 31 passed, frozen and levels
                                                   included
sign-off, ``trg_tile_spare`` (1.2)       2,210     SIGNOFF PASS, 29 passed, frozen included
sign-off, ``inari_trg_spare`` (1.2)      2,551     SIGNOFF PASS, 31 passed, frozen and levels
                                                   included (with the 1.2 tile's run)
1.0 project checks (14 steps)            1,922     pass, as in ``runs/release_1_0.rst``
1.1 project checks (11 steps)            325       pass, as in ``runs/release_1_1.rst``
1.2 map bad inputs                       35        pass (the map fails on a group taken out and
                                                   on a released cell moved; the view
                                                   comparison on a value 80 ps off)
1.2 tile LEF against 1.0                 0         pass, the same file
1.2 tile timing views against 1.0        1, 1, 0   pass; largest difference 12.4 ps (slow)
1.2 equivalence proofs, both levels      146       pass, equivalent to the sources of 1.0 tile
                                                   and 1.1 top
1.2 floorplan and keep-out, each level   20, 11    pass, 0 misses; placed utilization 72.8% and
                                                   66.2%
1.2 scan database, bad input, shift      1 to 9    pass; every flop on a chain, 44 tile and 42
                                                   top spare flops listed off the chains; 15,810
                                                   flops on 8 chains
1.2 pin tables against 1.0               1, 0      pass, equal
1.2 clock insertion, each level          5, 33     pass
1.2 four-state start on the netlists     6         pass, spare flops named as unknown
1.2 flat timing                          412       pass
1.2 latency on the netlists              3         pass, 35 cycles
strict antennas, five GDS                746 to    pass, 0 markers each (third lane)
                                         1,964
=======================================  ========  ==============================================

Lines from the reports::

    SIGNOFF PASS trg_tile_spare: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS inari_trg_spare: 31 passed; not applicable: rebuilt, faults, record
    trg_tile_spare   PASS  frozen  7 of 7 items passed; logic, clock_tree: frozen.except allows 44 changes
    inari_trg_spare  PASS  frozen  7 of 7 items passed; logic, clock_tree: frozen.except allows 42 changes
    inari_trg_spare  PASS  goals   8 of 8 items passed
    trg_tile_spare   figures: setup_slack_ns=0.23209 hold_slack_ns=0.081507 power_mw=47.693
    inari_trg_spare  figures: setup_slack_ns=0.22911 hold_slack_ns=0.057043 power_mw=215.12
    spare_flat_timing: func slow setup 0.171, func fast hold 0.083 ns
    scan inari_trg: PASS, every flip-flop but the 218 listed spares on a chain

Figures
=======

Sign-off's timing, in ns, both modes at each corner:

===========================  ===========  ===========  ===========  ===========
Figure                       Tile 1.0     Tile 1.2     Top 1.1      Top 1.2
===========================  ===========  ===========  ===========  ===========
Setup, func, slow            +0.223       +0.232       +0.231       +0.229
Setup, func, typical         +1.608       +1.600       +1.995       +1.995
Setup, func, fast            +1.943       +1.939       +2.495       +2.495
Hold, func, slow             +0.264       +0.264       +0.261       +0.261
Hold, func, fast             +0.082       +0.082       +0.057       +0.057
Setup, shift, slow           +14.37       +14.36       +15.57       +15.57
Hold, shift, fast            +0.082       +0.082       +0.057       +0.057
Static IR drop               0.11%        0.11%        0.11%        0.11%
Power (workload, typical)    47.68 mW     47.69 mW     215.07 mW    215.12 mW
Leakage (typical)            6.1 uW       6.2 uW       4.46 uW      4.53 uW
Die area                     696,289 um2  696,289 um2  4,115,223    4,115,223
                                                       um2          um2
===========================  ===========  ===========  ===========  ===========

No figure moves by more than 10 ps from its release. The tile's setup at the
slow corner gains 8.7 ps on the same section-loop path
(``u_section[0].u_allpass.tag_out`` to ``u_section[1]``), and its typical
setup loses 8.3 ps on ``thr_in[1]``, whose input net gained coupling
(``runs/spare_1_2.rst``). Latency is 35 cycles on both 1.2 netlists,
readout 3,072 cycles and two samples per channel per cycle (bench figures of
both 1.2 sign-offs).

Not done
========

No metal-only fix was made on the spares. The whole command ran on
``5f70758``; the later commits change documents and run records only.

README sections of release 1.2
==============================

Until the sources were merged at release 1.3, the README opened with the
sections below, which are kept here as they stood. Paths and commands
in them describe the repository of that time.

Release 1.2
-----------

This is release 1.2 of Inari-TRG (tag ``v1.2``). It adds groups of spare
cells to the tile and the top, so that a later logic fix can be made in
metal only. The function, the pins, the outline, the keep-out and the
supplies are those of 1.1. Each group holds 21 cells: two inverters, two
NAND2, two NOR2, an AOI21, an OAI21, an AOI22, a MUX2, an XOR2, an XNOR2, a
strong buffer, two scan flops with reset, and the tie cells that hold every
input (``doc/spec.rst``, Spare cells). The groups were put into the released
routed databases, the 1.0 tile (22 groups, 462 cells) and the 1.1 top (21
groups, 441 cells), on sites that fill had taken, with no released cell
moved or resized and the tie nets as the only new nets
(``runs/spare_1_2.rst``). Every row point lies within 160 um of a group in
the tile and within 290 um at the top. The 1.2 top takes the 1.2 tile's
GDS, netlist, parasitics and timing views; the tile's LEF is the same file
as 1.0's.

Releases 1.0 and 1.1 are still built and signed off: ``make signoff``
builds 1.0 from the unchanged sources, the 1.1 ECO on it and the 1.2 spares
on both, and signs off all five (tile and top of 1.0, top of 1.1, tile and
top of 1.2) with the project's checks on each. The release run
(``runs/release_1_2.rst``) ran ``make signoff`` as one command from a clean
checkout of ``5f70758`` with an empty build folder: SIGNOFF PASS on all
five, the 1.2 levels with their ``frozen`` tables (pins, pin order,
outline, placement, logic and clock tree kept) and the 1.2 top's levels
check on the 1.2 tile's run, and all 63 steps passed in 145 minutes.
``make handoff`` then built the 1.2 views of both levels with their spare
maps (30 files, clean manifest of ``5f70758``). Later commits change only
a test script's input, documents, run records and pictures. A dry run of
``.ci/run`` in a fresh clone of ``d2c0c9a`` with an empty ``HOME`` passed
18 of 18 steps in 54 minutes, the 1.2 steps 96 s of it
(``runs/release_1_2.rst``).

.. image:: ../doc/img/inari_trg_spare.png
   :width: 600

The routed 1.2 top with its spare cells highlighted (green), drawn from the
release build: groups along the SRAM logic row, which also serves the tile
band above the upper SRAM row, in the feeder strip and up the east band.
``doc/img/trg_tile_spare.png`` shows the tile's 22 groups.

Release 1.2 targets
-------------------

Figures are from the release 1.2 run. Timing is sign-off's, setup at the
slow corner and hold at the fast corner in the functional mode; both modes
at every corner are in ``runs/release_1_2.rst``.

==================================  ==============  ==================  ========================================
Target                              Required        Measured            Run
==================================  ==============  ==================  ========================================
Sign-off, 1.0 tile / 1.0 top /      SIGNOFF PASS    PASS x 5            release 1.2 run, ``5f70758``
1.1 top / 1.2 tile / 1.2 top
1.2 tile setup / hold               >= 0            +0.232 / +0.082 ns  release 1.2 run (slack); 1.0: +0.223 /
                                                                        +0.082
1.2 top setup / hold                >= 0            +0.229 / +0.057 ns  release 1.2 run (slack); 1.1: +0.231 /
                                                                        +0.057
Flat setup / hold, 1.2 top and      >= 0            +0.171 / +0.083 ns  spare_flat_timing
tiles
Released cells moved / resized      0 / 0           0 / 0, both levels  release 1.2 run (frozen, goals)
Cells added, tile / top             plan: 462 /     462 / 441           release 1.2 run (goals)
                                    441
Logic and clock tree against the    kept            kept, spare flops   release 1.2 run (frozen)
released DEF                                        excepted (44 / 42)
Reach, tile / top                   160 / 290 um    157.4 / 288.9 um    spare maps
Pins, pin order, outline            as 1.0          equal               release 1.2 run (frozen,
                                                                        spare_pin_table)
Keep-out, 1.2 top's DEF, LEF, GDS   nothing in the  0 cells, 0 shapes   spare_floorplan_inari_trg
                                    corner
Tile LEF (size, pins,               as 1.0          the same file       spare_tile_lef
obstructions)
Die area, tile / top                <= 696,300 /    696,289 /           release 1.2 run (goals)
                                    4,115,300 um2   4,115,223 um2
Trigger latency, 1.2 netlists       <= 48 cycles    35                  spare_netlist_latency, sign-off bench
Readout of one event                3,072 cycles    3,072               release 1.2 run (bench)
Samples per cycle per channel       2               2                   release 1.2 run (bench)
Scan, 1.2 levels                    every           15,810 flops on 8   ``spare_scan_`` steps
                                    functional      chains; 218 spare
                                    flop            flops listed off
Static IR drop, tile / top          1.0% / 1.5%     0.11% / 0.11%       release 1.2 run (ir)
Power, 1.2 tile / top (typical)     -               47.69 / 215.12 mW   release 1.2 run (power)
Strict antennas, 1.2 tile / top     0 markers       0 / 0               ``spare_strict_antenna_`` steps
==================================  ==============  ==================  ========================================
