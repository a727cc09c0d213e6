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
