================================================
Sign-off of both levels from a clean checkout
================================================

``make signoff`` ran as one command in a fresh clone of commit ``5276bda``
with an empty build folder and ``SIGNOFF_ARGS=--record`` (sign-off 2), and
again in a fresh clone of ``f8e9b54`` (sign-off 3), after the loop report
gained its stop conditions and its bad-input test. Both runs gave the same
verdicts and the same recorded figures, and ``runs/signoff.csv`` did not
change in the second. The tables below are from sign-off 2, and the times
of sign-off 3 differ only because other runs shared the machine. It
built the tile and then the top from their sources to GDS, ran the sign-off
command on the tile and then on the top, both modes at the slow, typical and
fast corners, and then the project's own checks, 14 steps in 44.5 minutes.
Every step passed, and both levels are signed off.
The recorded figures are in ``runs/signoff.csv``.

Verdicts
========

=================================  ========  ==============================================
Step                               Time (s)  Result
=================================  ========  ==============================================
flow, both levels to GDS           174       pass
flow gate                          2         pass
sign-off, ``trg_tile``             489       SIGNOFF PASS, 27 passed, 7 not applicable
sign-off, ``inari_trg``            716       SIGNOFF PASS, 30 passed, 4 not applicable
floorplan check                    12        pass, 0 misses
four-state start, RTL and netlist  1, 3      pass
scan shift, tile and top           1, 2      pass
flat timing                        137       pass
latency on the routed netlists     1         pass, 35 cycles
strict antennas, bad input         5         pass (the check fails on it)
loop report, bad inputs            1         pass (sign-off 3 only)
strict antennas, tile and top      394, 732  pass, 0 markers at each level
=================================  ========  ==============================================

Lines from the reports::

    SIGNOFF PASS trg_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    trg_tile   figures: setup_slack_ns=0.22339 hold_slack_ns=0.081501 power_mw=47.682 synth_cells=29965
    trg_tile   PASS  mutants      2 of 2 items passed (86.7% of the draw, 75% of the control draw)
    trg_tile   PASS  gatesim      20 of 20 items passed
    SIGNOFF PASS inari_trg: 30 passed; not applicable: frozen, rebuilt, faults, record
    inari_trg  figures: setup_slack_ns=0.2057 hold_slack_ns=0.080766 power_mw=212.77 synth_cells=6168
    inari_trg  PASS  slack        45 of 45 items passed
    inari_trg  PASS  electrical   19 of 19 items passed
    inari_trg  PASS  levels       1 of 1 items passed
    inari_trg  PASS  drc          3 of 3 items passed (density was not checked)

Figures
=======

Timing in ns with 5% OCV and the specification's uncertainty, from sign-off's
extraction (slow with 1.12 times the nominal capacitance, fast with 0.88).

==============================  ===========  ===========
Figure                          trg_tile     inari_trg
==============================  ===========  ===========
Setup, func, slow               +0.223       +0.206
Hold, func, fast                +0.082       +0.081
Hold, func, slow                +0.264       +0.270
Setup, shift, slow              +14.37       +15.56
Lines / branches covered        100 / 98.6%  100 / 99.6%
Mutants caught (draw, control)  86.7 / 75%   90 / 95%
Static IR drop                  0.11%        0.11%
Power (workload, typical)       47.68 mW     212.77 mW
Router DRC, sign-off DRC        0, 0         0, 0
Cells placed                    33,033       11,085
==============================  ===========  ===========

The top's power counts each tile with the 47.68 mW of the tile's own run.
The sign-off report's macro power (193.13 mW in the release 1.2 run's 1.0
top) is the four tiles (4 x 47.68 = 190.73 mW) and the eight SRAMs
together, so the SRAMs take 2.40 mW of the top's 212.77 mW.

The project's own checks on the same build:

==================  =========================================================
Check               Result
==================  =========================================================
Flat timing         setup +0.166 (inside a tile), hold +0.083 at fast,
                    through the tile pins +1.261 setup and +0.336 hold
Section loops       +0.172 and +0.170 ns, routed tile, slow with OCV
SRAM paths          0 faults, read and input paths in one cycle
Top clock tree      2,366 registers, mean insertion 2.457 ns, skew 0.256 ns
Tile clock tree     3,244 registers, mean insertion 1.092 ns, spread 0.451 ns
Scan shift          4 tile chains of 811, 8 top chains of up to 1,963
                    (15,701 flops), 0 wrong bits
Four-state start    17,904 clk_core and 2,985 clk_cfg edges, no unknown
                    control output, ``rd_data`` known with ``rd_valid``
Trigger latency     35 cycles on every channel, routed netlists
==================  =========================================================

Repair on the routed layout: the top needed two rounds (setup from +0.119 to
+0.255 ns in the flow's own figures, 187 cells added), the tile one
(+0.129 to +0.166 ns, 3 cells).

Not checked
===========

Sign-off's DRC leaves metal density out. Equivalence and the RTL check
compare only with ``scan_en`` low, so the scan paths are covered by the scan
shift simulation alone, which shifts and does not capture. The tile's
remaining mutant survivors (19 and 21 in low-order bits that no later
addition carries into the stored word, 5 and 10 in registers that the
minimum reset clears through their inputs) were judged by reading the
mutated netlist, and the command did not prove them equivalent. Four of the
seven survivors were later proved and one killed (``runs/mutants.rst``), and
the release run is in ``runs/release_1_0.rst``.
