===================
Release 1.0 run
===================

``make signoff SIGNOFF_ARGS=--record`` ran as one command in a fresh clone
of ``feaa049`` with an empty build folder, on 2026-12-23 from 09:47 UTC.
It built both levels from their sources to GDS, ran the sign-off command on
the tile and then on the top, and then the project's own checks, 20 steps
in 43.0 minutes. Every step passed, and both levels are signed off.
``make handoff`` then built the hand-off views on the same build
(28 files, manifest ``build/handoff/MANIFEST.txt`` of commit
``feaa049``, clean working tree). The recorded figures in
``runs/signoff.csv`` did not change from sign-off 3.

A dry run of the same command on ``0b0d085``, before the warmup run and the
mutant proofs joined, passed 19 of 19 steps in 48.4 minutes with the same
figures (sign-off 4 in ``runs/README.rst``).

Since sign-off 3 the layout changed in one place: the 52 row-end fill cells
beside the keep-out are left out, since their NWell reached 0.16 um into
it. Timing, cell area and wiring are unchanged. The sign-off limits gained
the outline goal on the die area, and the macro-pin entry for the SRAM read
data went (``runs/exceptions.rst``).

Verdicts
========

=================================  ========  ==============================================
Step                               Time (s)  Result
=================================  ========  ==============================================
flow, both levels to GDS           201       pass
flow gate                          3         pass
sign-off, ``trg_tile``             445       SIGNOFF PASS, 28 passed
sign-off, ``inari_trg``            629       SIGNOFF PASS, 30 passed, levels included
floorplan and keep-out check       13        pass, 0 misses
floorplan check, bad inputs        13        pass (6 cases fail as they must)
four-state start, RTL and netlist  1, 2      pass
scan shift, tile and top           1, 2      pass, every flip-flop on a chain, every
                                             clock gate open in shift
scan checks, bad inputs            12        pass (6 of 6)
flat timing                        130       pass
views, tile and top                2, 14     pass, pin check 0 differences
latency on the routed netlists     1         pass, 35 cycles
loop report, bad inputs            0         pass
mutant proofs (tile 5, 19, 21,     314       pass, each proved against both RTLs
top 26)
strict antennas, bad input         4         pass (the check fails on it)
strict antennas, tile and top      273, 519  pass, 0 markers at each level
=================================  ========  ==============================================

Lines from the reports::

    SIGNOFF PASS trg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    trg_tile   PASS  mutants   all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    trg_tile   PASS  goals     die_area_um2 6.9629e+05 (at most 6.963e+05)
    SIGNOFF PASS inari_trg: 30 passed; not applicable: frozen, rebuilt, faults, record
    inari_trg  PASS  mutants   all 93.333 % (at least 85), 28 of 30 caught
    inari_trg  PASS  slack     setup/func/slow_1p08V_125C 0.2057 ns, u_readout.tag_channel[5] to
                               u_readout.g_queue[3].entry[23]
    inari_trg  PASS  drc       ran 862 KLayout rules (density was not checked)
    floorplan: keepout_lef_shapes 0, keepout_lef_overlap L-shaped, keepout_gds_cells 0,
               keepout_gds_shapes 0

Figures
=======

==============================  ===========  ===========
Figure                          trg_tile     inari_trg
==============================  ===========  ===========
Setup, func, slow               +0.223       +0.206
Hold, func, fast                +0.082       +0.081
Lines / branches covered        100 / 98.6%  100 / 99.6%
Mutants caught (draw, control)  86.7 / 90%   93.3 / 95%
Static IR drop                  0.11%        0.11%
Power (workload, typical)       47.68 mW     212.77 mW
Die area                        696,289 um2  4,115,223 um2
Cells placed                    33,033       11,085
==============================  ===========  ===========

Flat timing: setup +0.166 ns (inside a tile) and hold +0.083 ns at fast,
through the tile pins +1.261 ns setup and +0.336 ns hold. Section loops
+0.172 and +0.170 ns on the routed tile.

Not checked
===========

Sign-off's DRC leaves metal density out, and the block carries no fill
(``runs/density_fill.rst``). The scan simulation shifts and does not
capture, and equivalence holds ``scan_en`` low. The tile's mutant 10 and
the top's 32 are neither killed nor proved (``runs/mutants.rst``). The
fill trial is not part of ``make signoff``.

README sections of release 1.0
==============================

Until the sources were merged at release 1.3, the README opened with the
sections below, which are kept here as they stood. Paths and commands
in them describe the repository of that time.

Release 1.0
-----------

Release 1.0 (tag ``v1.0``) signed off both levels: ``make signoff`` ran as
one command from a clean checkout of ``feaa049`` with an empty build folder (the release run,
``runs/release_1_0.rst``), gave SIGNOFF PASS on the tile (28 checks
passed) and on the top (30 passed, levels included), and every
project check in it passed, 20 steps in 43 minutes. ``make handoff`` then
built the hand-off views on that build (``doc/integration.rst``). The
commits up to the tag change only this file, the run records and the routed
pictures, which were drawn from the release build. A dry run of ``.ci/run`` in a fresh
clone of ``d6fd452`` with an empty ``HOME`` passed 13 of 13 steps in 15
minutes; the two commits after it add the ``fill-trial`` target and
documents.

Release 1.0 targets and results
--------------------------------

Figures are from the release run unless another run is named. Timing is at
the slow corner (1.08 V, 125 C) for setup and at the fast corner for hold,
with 5% OCV and the specification's uncertainty, from the sign-off
command's own extraction of the routed layout.

==================================  ==============  ==================  ========================================
Target                              Required        Measured            Run
==================================  ==============  ==================  ========================================
Sign-off verdict, tile / top        SIGNOFF PASS    PASS / PASS         release run, ``feaa049``
Tile setup / hold, routed           >= 0            +0.223 / +0.082 ns  release run
Top setup / hold, routed            >= 0            +0.206 / +0.081 ns  release run
Flat setup / hold, both levels      >= 0            +0.166 / +0.083 ns  release run (flat timing)
Section loop slack, routed tile     >= 0, no        +0.172, +0.170 ns   release run (finish stage)
                                    exception
Tile setup WNS at placement         >= -0.33 ns     +0.485 ns           tile place 8, ``95aa189``
Top setup WNS at placement          >= -0.33 ns     +0.602 ns           top place 6, ``9445077``
Section trial loop slack            >= 0.4 ns       +0.48 ns            section trial, ``a9ed099``
Tile die area (outline goal)        <= 696,300 um2  696,289 um2         release run (goals)
Top die area (outline goal)         <= 4,115,300    4,115,223 um2       release run (goals)
                                    um2
Tile utilization (floorplan)        68% +- 2        67.8%               release run (floorplan check)
Top utilization (floorplan)         62% +- 2        61.4%               release run (floorplan check)
Outline aspect                      1.6:1           1.600               release run (floorplan check)
Samples per cycle per channel       2               2                   bench ``workload``, release run
Trigger latency, RTL                <= 48 cycles    35                  bench ``latency``, release run
Trigger latency, routed netlists    <= 48 cycles    35                  ``scripts/netlist_latency.sh``,
                                                                        release run
Readout of one event                3,072 cycles    3,072               bench ``readout``, release run
Static IR drop, tile / top          1.0% / 1.5%     0.11% / 0.11%       release run (ir)
Line / branch coverage, top         >= 90%          100% / 99.6%        release run (coverage)
Mutants caught, tile / top          >= 85%          86.7% / 93.3%       release run (mutants)
Keep-out, top's LEF and GDS         nothing in the  0 shapes, 0 cells   release run (floorplan check)
                                    corner
Tile cells (SECTIONS = 2)           about 29,000    29,450              synthesis counts
Top's own cells                     about 18,000    6,168               release run (synth_cells)
==================================  ==============  ==================  ========================================

RTL freeze and outline
----------------------

The RTL is frozen at its last change (the register block's commit request
at the ``COMMIT`` transfer edge, ``a419235``). From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, and none
was made. The utilization targets and the 1.6:1 aspect give the outline
below, derived in ``doc/floorplan.rst`` and fixed in ``doc/spec.rst`` (RTL
freeze). The sign-off limits hold it as a goal on the die area.

=============  ===================  ==========  =====================================  ===========
Level          Die (um)             Die (mm2)   Cells over the area counted (um2)      Utilization
=============  ===================  ==========  =====================================  ===========
``trg_tile``   577.44 x 1,205.82    0.696       462,979 over the core of 682,721       67.8%
``inari_trg``  2,566.00 x 1,603.75  4.115       771,609 (204,808 cells, 566,801        61.4%
                                                SRAM) over 1,256,926 (core less
                                                tiles and keep-out)
=============  ===================  ==========  =====================================  ===========
