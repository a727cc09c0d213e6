=================
Release 1.4 run
=================

Release 1.4 makes a core reset withdraw a status read's acknowledge. Up to
1.3, the ``clk_cfg`` side could take an acknowledge that was already in its
synchronizer when ``rst_core_n`` was asserted, and complete the read during
the reset with the cleared snapshot, or with a torn one at the edge that
loads the read data. The requirements forbid a transfer while the logic
behind the port is in reset, and the interface description already said
that status reads wait. The change is a functional ECO on the routed 1.3
top.

Development
===========

Two versions of the RTL came before the one released. Each was
judged on the requirements, a review with worked cases (design review,
R14) and the bench's status reads across a core reset.

===================================  =============================================  ==========================
Version                              Result                                         Found by
===================================  =============================================  ==========================
Acknowledge synchronizer cleared by  reset-domain crossing into ``commit_busy``,     review (R14-2, R14-3)
the core's reset, ``cfg_ack`` and    the clock-gate enables and ``cfg_ack``; a
``cfg_rdata`` gated                  master could capture ``cfg_ack`` high with a
                                     torn ``cfg_rdata``
Synchronizer on the ``clk_cfg``      a 4-cycle reset 1.4 ns after the third          bench (R14-10): 2 of 370
reset only, ``cfg_ack`` gated by     ``clk_cfg`` edge of a read let it end at its    reads fail
``cfg_core_rst_n``                   sixth edge on the stale acknowledge, one edge
                                     after the core left reset
Gate opened by ``core_ready``, one   passes, 370 reads                              bench
edge after ``u_cfg_core_reset``
(released)
===================================  =============================================  ==========================

The bench's cases were first written with ``cfg_rdata`` gated too, and
required it low 0.2 ns after the assertion. With ``cfg_rdata`` left ungated
(R14-3), the interface now says that it keeps a withdrawn value until the
next ``clk_cfg`` edge, and the bench checks exactly that: ``cfg_ack`` low
0.2 ns after the assertion, and ``cfg_rdata`` zero after the next edge
(the port's monitor). The cases were also first a thirteenth run, which
the sign-off's design check refused (twelve runs at most), so they end the
``handshake_resets`` run from a fresh start.

The layout went through these development builds of the ECO on the 1.3
top, each stopped at the first stage that failed:

====================================  ===============================================================
Build                                 Stopped by
====================================  ===============================================================
1.1 ECO's patch stage                 the 1.1 ECO's cells and nets hold the ``eco_`` names it
                                      makes (``eco_clknet_1``), so a new net came back NULL; the
                                      1.4 stage (``flow/fix/patch.tcl``) names its own ``fix_``
1.3 gates for bits 0 and 1 removed    the dead-logic step tried to destroy a spare, which is
                                      marked do-not-touch; bit 0's NOR now takes a tied term and
                                      bit 1's NOR and inverter move to bit 2, so nothing is removed
Level SDC only                        with ``cfg_core_rst_n`` in the gate and ``test_mode`` free
                                      in the flow's SDC, the bypass of ``u_cfg_core_reset`` timed
                                      a path from ``clk_core`` (-15.6 ns) and one from
                                      ``rst_core_n`` (-13.3 ns) to ``cfg_ack``; false paths took
                                      them out for the next builds, and with ``core_ready`` in the
                                      gate the paths are gone, and so are the false paths
Three flops on leaf 18                sign-off fanout 9 on ``clkbuf_leaf_18_clk_cfg`` (limit 8);
                                      the flops now join the register block's leaf with the fewest
                                      sinks
Gate and net of one name              sign-off's netlist reader refused ``fix_answer_gate`` as
                                      both a cell and a net; names now differ, and the stage stops
                                      on such a clash
Development sign-off                  crossings: the new reset crossing was unlisted; exceptions:
                                      the two false paths to ``cfg_ack`` matched no path in
                                      sign-off's modes. The crossing is listed, and the false
                                      paths are gone
====================================  ===============================================================

The release run
===============

A fresh clone of ``c2177ee`` with an empty build folder ran these steps in
order, from 12:47 UTC on 2026-12-25, beside a CI dry run of the same commit
for most of its length:

=========================  =======  =====================================================
Step                       Time s   Result
=========================  =======  =====================================================
1.0 tile and top to GDS    183      pass
1.1 ECO, 1.2 tile          480      pass
1.2 top                    32       pass
1.3 top                    29       pass
``make source-check``      0        72 of 72 files equal
``make digest-check``      44       6 of 6 GDS on every layer and 10 of 10 netlists
                                    equal to the release 1.3 run's digests
``bench-poppy``            17       12 of 12 runs pass on ``rtl/``, +revision=00000104
1.2 tile sign-off          717      SIGNOFF PASS, 30 checks
``checks.sh fix``          2,157    15 of 15 steps, below
``make handoff``           11       32 files, release 1.4
=========================  =======  =====================================================

``bash scripts/checks.sh fix`` with ``SIGNOFF_ARGS=--record`` built the 1.4
ECO (``fix_flow``, ``fix_layers``, ``fix_fall``), signed it off and ran the
1.3 top's checks on it:

=========================  ===========================================================
Step                       Result
=========================  ===========================================================
signoff_inari_trg_fix      SIGNOFF PASS, 31 checks (1,242 s)
fix_equivalence            EQUIVALENT, 2,933 registers, 68 outputs, 0.97 s
fix_floorplan              0 misses, 8 of 8 chains reach ``scan_out``
fix_scan_database          15,814 flops on the chains, 42 spare flops off them by name
fix_scan_shift             pass
fix_xcheck_rtl,            pass
fix_xcheck_netlist
fix_flat_timing            func slow setup +0.171, fast hold +0.083 ns
fix_netlist_latency        35 cycles
fix_views                  pass
fix_pin_table              239 pins, equal to 1.0
fix_strict_antenna         0 markers
=========================  ===========================================================

The 1.4 top against the 1.3 top, sign-off slack in ns (1.3 from the main
line run, ``runs/main_1_3.rst``):

==========  ==========  ==========  ==========  ==========
Corner      Setup 1.3   Setup 1.4   Hold 1.3    Hold 1.4
==========  ==========  ==========  ==========  ==========
worst       0.229       0.213       0.072       0.075
==========  ==========  ==========  ==========  ==========

From the ECO's own stages: the patch is 3 gates and 4 registers with 3
ties (two ``tiehi`` for the new synchronizer and ``core_ready``, one
``tielo`` for bit 0's term), 5 pins reconnected, the 4 flops on clock leaf
``clknet_leaf_14_clk_cfg`` (3 sinks before, 7 after) and on the chain ahead
of ``u_regs.data_q[17]``. Repair added 6 hold buffers and 17 fanout and
slew buffers, mostly on the core reset's leaf, which gained the synchronizer
and the bypass. 62 nets were routed again at the patch stage, the first
detailed route left 2 antenna violations, which one round of repair cured,
and the repair stage found setup +0.141 and hold +0.093 ns on the flow's
extraction with no electrical violation. 0 DRC. The fall of a withdrawn
``cfg_ack`` is 6.370 ns at slow and 2.415 ns at fast (``fix_fall``). The
changed masks (``fix_layers``) are 13 metal and via layers, Metal1 to
TopMetal1, and 5 base layers (Activ, GatPoly, Cont, pSD, NWell).

The sign-off's mutants passed (main draw and control draw above their
bars) with survivors 27 (``u_feeder.stage`` never reset) and 33
(``!dropped`` stuck at 1 in ``u_core_ctrl.apply``) of the main draw, and 92
(a constant of ``u_readout.active``) and 95 of the control draw. 95 sticks
``rst_in_n`` of ``u_cfg_core_reset``'s test-mode bypass at 0, which only
``test_mode`` selects and the functional bench never drives. The scan shift
check covers that input: ``tests/scan/bypass_bad_input.sh`` ties it low in a
copy of the 1.4 top's netlist, and the check fails on the copy (``scan_tb:
FAIL chain 5: the marker never came out``) and passes on the netlist as
built. It runs in the 1.4 part of the check list
(``fix_scan_bypass_bad_input``), added after the release run and run on its
build. Survivors 27, 33 and 92 are not chased here. In a development sign-off of the same layout, whose bench did
not yet hold the status reads, ``core_ready`` stuck at 1 survived; with the
cases in ``handshake_resets`` it is caught.

The goal on the added cells was first a ratio to a patch count of 44 that
belonged to no patch (the release run gave 0.75 and passed). ``991f35a``
bounds the count instead, at most 40. The whole 1.4 sign-off was run again
in the same folder on ``991f35a`` with ``--record``: SIGNOFF PASS, 31
checks, every figure equal to the first run's, the goal now ``cells_added``
33 of at most 40, and the same survivors. ``runs/signoff.csv`` holds that
run's figures.

The hand-off's ``MANIFEST.txt`` names ``c2177ee`` with a clean working tree.
A first ``make handoff`` in the run's folder named it modified, because
``--record`` had written ``runs/signoff.csv``. That file was set back, the
views made again (they did not change) and the file restored.

CI dry run: ``.ci/run`` in a fresh clone of ``c2177ee`` with an empty
``HOME``, beside the release run, passed 26 of 26 steps in 41 minutes 48 s,
``function_inari_trg_fix`` (lock, design and bench of the 1.4 sources, with
the status reads in ``handshake_resets``) in 927 s.

After the release run, bench cases for R14-1 were written: a shadow write
and a ``COMMIT`` write held behind a commit, with ``rst_core_n`` asserted in
each ``clk_core`` cycle from the ``COMMIT`` transfer to the held transfer,
at 15 and 4 cycles. In the simulator they passed on the 1.4 sources (293
cases in ``handshake_resets``, 2 s more), with the 12 runs, and failed on a
copy of the register block that does not hold the write (``held shadow
write completed at clk_cfg edge 73, before the commit's set was loaded``).
A sign-off of the bench with them (design, bench, gatesim, coverage,
mutants) was stopped after an hour: each of its four Verilator builds was
still compiling the testbench's largest C++ file after 38 minutes, where
the release run's whole bench check took 17. The cases are held back, and
R14-1 stays open until they compile in sign-off's time.

Not run here: a whole ``make signoff``. The sign-offs of the 1.0 tile and
top, the 1.1 top, the 1.2 top and the 1.3 top were not run again. Their
layouts and netlists equal the digests of the release 1.3 run, which signed
them off.
