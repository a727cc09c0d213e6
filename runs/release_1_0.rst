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
