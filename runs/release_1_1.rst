===================
Release 1.1 run
===================

``make signoff SIGNOFF_ARGS=--record`` ran as one command in a fresh clone
of ``6df56c5`` with an empty build folder, on 2026-12-23 from 17:47 UTC. It
built release 1.0 from its sources to GDS, signed off the tile and the 1.0
top and ran the project's checks on them, then applied the release 1.1
patch, ran the ECO on the routed 1.0 top, signed off the ECO top and ran the
same checks on it, 35 steps in 96.7 minutes. A dry run of ``.ci/run`` and a
development sign-off shared the machine for its first 35 minutes.

34 steps passed. The last, the strict antenna check of the ECO top, failed
without a verdict on the layout: the kit's deck resolves a relative report
path against the GDS's folder, so with the relative ``ANTENNA_BUILD`` of the
ECO step it wrote no report, and the script failed on the missing report
as it must. The script now makes the folder absolute (``f1a3f1f``), and the
step alone, run again with that script on the same build, gave the result in
the table. The whole command was not run again on the fixed commit.

``make handoff`` then built the 1.1 views on the same build: 28 files,
manifest of ``6df56c5`` with a clean working tree, release 1.1, the top from
``build/inari_trg_eco``. ``runs/signoff.csv`` gained the ECO top's figures.

Verdicts
========

=================================  ========  ==============================================
Step                               Time (s)  Result
=================================  ========  ==============================================
flow, both levels of 1.0 to GDS    280       pass
flow gate                          5         pass
sign-off, ``trg_tile``             1,032     SIGNOFF PASS, 28 passed
sign-off, ``inari_trg`` (1.0)      694       SIGNOFF PASS, 30 passed, levels included
1.0 project checks (16 steps)      1,311     pass, as in ``runs/release_1_0.rst``
ECO flow, patch to GDS and views   489       pass
ECO flow gate                      1         pass
sign-off, ``inari_trg_eco``        812       SIGNOFF PASS, 31 passed, frozen and levels
                                             included
ECO equivalence proof              5         pass, equivalent to the patched RTL
ECO floorplan and keep-out         5         pass, 0 misses
ECO four-state start               2         pass
ECO scan database, shift           1, 3      pass, 15,810 flops on 8 chains, every clock
                                             gate open in shift
ECO flat timing                    122       pass
ECO views, clock insertion         10, 0     pass
ECO latency on the netlist         1         pass, 35 cycles
ECO pin table against 1.0          0         pass, equal
pin table, bad input               1         pass (the comparison fails on it)
ECO strict antennas                628       FAIL, no report (see above); rerun alone:
                                             0 markers, pass (729 s)
=================================  ========  ==============================================

Lines from the reports::

    SIGNOFF PASS trg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS inari_trg: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS inari_trg_eco: 31 passed; not applicable: rebuilt, faults, record
    inari_trg_eco  PASS  frozen   5 of 5 items passed; placement: frozen.except allows 223 changes
    inari_trg_eco  PASS  goals    7 of 7 items passed
    inari_trg_eco  figures: setup_slack_ns=0.23139 hold_slack_ns=0.057034 power_mw=215.07
                   synth_cells=6395 eco_cells_per_patch_cell=1.0588
    eco_flat_timing: func slow setup 0.166, func fast hold 0.083 ns
    scan_tb: 8 chains, 15810 flops in all, longest 2036

Figures
=======

==============================  ===========  ===========  =============
Figure                          trg_tile     inari_trg    inari_trg_eco
                                             (1.0)        (1.1)
==============================  ===========  ===========  =============
Setup, func, slow               +0.223       +0.206       +0.231
Hold, func, fast                +0.082       +0.081       +0.057
Lines / branches covered        100 / 98.6%  100 / 99.6%  100 / 99.6%
Mutants caught (draw, control)  86.7 / 90%   93.3 / 95%   93.3 / 95%
Static IR drop                  0.11%        0.11%        0.11%
Power (workload, typical)       47.68 mW     212.77 mW    215.07 mW
Die area                        696,289 um2  4,115,223    4,115,223
                                             um2          um2
Cell area                       490,481 um2  249,747 um2  261,377 um2
Cells added / removed / moved   -            -            792 / 223 / 0
==============================  ===========  ===========  =============

The ECO top's mutant survivors are 26 (the feeder's ``stage`` never reset)
and 32 (``!dropped`` stuck at 1) in the draw and 92 in the control draw, the
same three as the 1.0 top's. The ECO's stage figures are in
``runs/eco_1_1.rst``, and equal those of a development build of ``a7952b3``.

The dry run of ``.ci/run`` in a fresh clone of ``4962827``, with an empty
``HOME``, passed 16 of 16 steps in 24.4 minutes, the ECO route among them
(460 s) and its proof (6 s). The one of ``6df56c5`` before it passed 15 of
16: the ECO's design check ran before the route that applies the patch, and
``4962827`` moves it after.

README sections of release 1.1
==============================

Until the sources were merged at release 1.3, the README opened with the
sections below, which are kept here as they stood. Paths and commands
in them describe the repository of that time.

Release 1.1
-----------

Release 1.1 (tag ``v1.1``) added two read-only
registers to the top's register block: ``HIT_TIME`` (0x0007), the
``clk_core`` cycle count at the edge at which an accepted hit's vote rose,
and ``HIT_CHANNELS`` (0x0008), the four vote inputs at that edge, both read
through the status snapshot together with ``EVENTS`` (``doc/spec.rst``, Hit
time and channels). Release 1.0 lacks them. The change is a late functional
ECO on the released top's routed database: the RTL and testbench change is
a patch (``eco/release_1_1.patch``) that make applies to a copy in
``build/eco/src``, and the ECO stages (``flow/eco``, ``runs/eco_1_1.rst``)
add the patch's gates and registers to the routed top without moving or
resizing a released cell. The tiles, the pins, the outline, the keep-out
and the supplies are those of 1.0.

Release 1.0 is still built and signed off: ``rtl/``, ``tb/`` and the flow's
stage scripts are unchanged, and ``make signoff`` builds 1.0 first and signs
off the tile and the 1.0 top before it builds the ECO. The release run
(``runs/release_1_1.rst``) ran ``make signoff`` as one command from a clean
checkout of ``6df56c5`` with an empty build folder: SIGNOFF PASS on the tile
(28 checks), on the 1.0 top (30, levels included) and on the ECO top (31,
frozen and levels included), and 34 of its 35 steps passed in 97 minutes.
The last, the strict antenna check of the ECO top, wrote no report, since
the kit's deck put it beside the GDS for a relative folder name; with the
script fixed (``f1a3f1f``) the step alone, on the same build, gave
0 markers (pass, 729 s). The whole command was not run again on the fixed commit. ``make handoff`` then built the 1.1 views
(28 files, clean manifest of ``6df56c5``). Later commits change only the CI
list's order, that script, documents, run records and pictures. A dry run of ``.ci/run``
in a fresh clone of ``4962827`` with an empty ``HOME`` passed 16 of 16 steps
in 24 minutes.

.. image:: ../doc/img/inari_trg_eco.png
   :width: 300

The top's east band after the ECO (x 2,200 to 2,566 um, y 0 to 800 um),
with the cells that the ECO added highlighted, drawn from the release
build.

Release 1.1 targets
-------------------

Figures are from the release 1.1 run. Timing is at the slow corner for
setup and at the fast corner for hold, from the sign-off command's own
extraction.

==================================  ==============  ==================  ========================================
Target                              Required        Measured            Run
==================================  ==============  ==================  ========================================
Sign-off, tile / 1.0 top / ECO top  SIGNOFF PASS    PASS / PASS / PASS  release 1.1 run, ``6df56c5``
ECO top setup / hold                >= 0            +0.231 / +0.057 ns  release 1.1 run (slack)
1.0 top setup / hold                >= 0            +0.206 / +0.081 ns  release 1.1 run (slack)
Tile setup / hold                   >= 0            +0.223 / +0.082 ns  release 1.1 run (slack)
Flat setup / hold, ECO top          >= 0            +0.166 / +0.083 ns  release 1.1 run (eco_flat_timing)
Released cells moved / resized      0 / 0           0 / 0               release 1.1 run (frozen, goals)
Cells added / patch's count         (stated)        792 / 748 (1.06)    release 1.1 run (goals)
Released cells removed              dead logic      223, listed         release 1.1 run (frozen)
Pins, pin order, outline            as 1.0          equal               release 1.1 run (frozen, eco_pin_table)
Keep-out, ECO's LEF and GDS         nothing in the  0 shapes, 0 cells   release 1.1 run (eco_floorplan)
                                    corner
Die area, top                       <= 4,115,300    4,115,223 um2       release 1.1 run (goals)
                                    um2
Trigger latency, RTL / ECO netlist  <= 48 cycles    35 / 35             bench ``latency``, eco_netlist_latency
Readout of one event                3,072 cycles    3,072               bench ``readout``, release 1.1 run
Samples per cycle per channel       2               2                   bench ``workload``, release 1.1 run
Line / branch coverage, patched     >= 90%          100% / 99.6%        release 1.1 run (coverage)
Mutants caught, patched top         >= 85% / 70%    93.3% / 95%         release 1.1 run (mutants, draw /
                                                                        control)
Equivalence, ECO netlist to         proved          equivalent          sign-off equiv, rtl; eco_equivalence
patched RTL
Scan chains, ECO top                every flop      15,810 on 8 chains  eco_scan_shift, eco_scan_database
Static IR drop / power, ECO top     1.5% / -        0.11% / 215.07 mW   release 1.1 run (ir, power)
Strict antennas, ECO top            0 markers       0                   eco_strict_antenna, rerun alone on
                                                                        the release build (``f1a3f1f``)
New registers' clock insertion      measured        2.271 to 2.979 ns   eco_clock (released 2.355 to
(slow)                                                                  2.869)
==================================  ==============  ==================  ========================================
