======================================
Sign-off of both levels, first verdict
======================================

The sign-off command ran whole on the routed tile and then on the routed
top, both built from commit ``a419235`` (the register-block fix for a
clk_cfg reset in the acknowledge cycle). The top's run was made with
``--record``, which wrote its figures to ``runs/signoff.csv``. The tile was
run a second time, on the same layout, with ``--record``: 26 checks passed
and only mutants failed, with the same figures. Neither level
is signed off.

Verdicts
========

=========  ======  ======  ===============================================
Level      Passed  Failed  Failed checks
=========  ======  ======  ===============================================
trg_tile   26      2       mutants, record (no recorded row at that run)
inari_trg  26      4       slack, electrical, gatesim, levels
=========  ======  ======  ===============================================

Lines from the reports::

    trg_tile   PASS  slack        39 of 39 items passed
    trg_tile   FAIL  mutants      1 of 2 items passed
               fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    trg_tile   figures: setup_slack_ns=0.18823 hold_slack_ns=0.081482 power_mw=47.682 synth_cells=29965
    inari_trg  FAIL  slack        44 of 45 items passed
               fail setup/func/slow_1p08V_125C: -0.51854 ns (at least 0), u_readout.shifted$_DFFE_PP0P_/Q
               to u_readout.g_queue[2].entry[35]$_DFF_PP0_/D; 8 of 6318 endpoints miss, by 2.778 ns in all
    inari_trg  FAIL  electrical   17 of 19 items passed
               fail slew/func/slow_1p08V_125C: 2 pins over; worst remap5616/B1 2.545 ns (at most 2.507)
    inari_trg  FAIL  gatesim      18 of 20 items passed
               fail synth/test=latency: fails from ones: BENCH FAIL 289046 read of 00000016 gave 0000001f
    inari_trg  PASS  mutants      2 of 2 items passed
    inari_trg  PASS  drc, lvs, routing, antenna, crossings, structure, equiv, rtl, bench, coverage, power, ir
    inari_trg  figures: setup_slack_ns=-0.51854 hold_slack_ns=0.059643 power_mw=212.54 synth_cells=6167

Diagnosis
=========

The top's setup miss is one net in the readout. After the register-block
change the top was placed again, and a queue entry of the readout landed
far from the logic that selects it, so an a22oi_1 drives 165 fF with a
2.1 ns slew. The flow's own extraction saw -0.015 ns on the same path, and
sign-off's -0.519 ns, so the flow's estimate of this wire is optimistic.
The same net breaks the slew limit on two pins. The layout before the
register-block change met setup by 0.281 ns in the flow. The fix is either
a region that keeps the readout queue beside its selection logic, or a
repair stage on the routed database. Neither was run.

The gate-level latency run reads ones from shadow registers after the
all-ones start (synthesized netlist) and after seed 2 (final netlist). The
RTL and the other nine runs pass on both netlists. The cause was not found.

The tile's mutants are 80% caught against 85%. The survivors sit in
low-order bits of the loop sums, which rounding hides in most runs, two
Hilbert stage bits, the reset synchronizer, and registers whose lost reset
no run observes. The top's draw, which is different, passes.

Not run
=======

The strict antenna deck of the closing notes was not run on the top's GDS.
The flat timing script ran on the final netlists with the router's
parasitics, not with sign-off's per-corner extraction.
