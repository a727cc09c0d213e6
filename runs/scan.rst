=================
Scan completeness
=================

Both levels have full scan. Every flip-flop is a scan flop with a reset
(``sg13g2_sdfrbpq_1`` or ``_2``), the tile has four chains of 811 and the top
eight chains that run through two tile chains each, with lockup latches where
a chain changes between ``clk_core`` and ``clk_cfg``. The clock gates
(``sg13g2_slgcp_1``) take ``scan_en`` on their test enable ``SCE``.

Cause
=====

The database check and the shift simulation compared the chains with the
cells that have a scan input. A flop that was never swapped to its scan twin
has no scan input, so it was counted on neither side and both checks passed.
Clock gates were not looked at, except that a gate which blocked the clock in
shift would break its flops' part of a chain.

We made a copy of each routed level with one scan flop swapped back to its
plain twin (``sg13g2_dfrbpq_1``) and the chain closed around it, as a missed
swap would leave it. The old checks passed it, for example on the tile::

  chain 1: 810 flops to 'scan_out[1]'
  scan check: pass, 3243 flops on 4 chains

Fix
===

The checks now count the sequential cells from the Liberty view of the
library. A cell with an ``ff`` group is a flip-flop, a ``latch`` group a
latch, ``clock_gating_integrated_cell`` a clock gate and a ``memory`` group an
SRAM. The scan pins come from the cell's ``test_cell`` group
(``test_scan_in``, ``test_scan_out``), so no list of cell names is kept.
A hard block of the netlist (``trg_tile`` at the top) is a partition, and a
cell that the library calls sequential but fits none of these kinds is a
fault.

The database check (``scripts/scan_check.tcl`` for either level, which calls
``scripts/top_scan_check.tcl`` at the top) walks the chains as before and
then requires that:

* every flip-flop lies on exactly one chain, so the chains hold as many flops
  as the netlist has flip-flops of any type,
* every latch lies on a chain, where the walk gives it a reason as a lockup
  latch, with its reset held inactive,
* every clock gate passes its clock with ``scan_en`` or with ``test_mode``
  high,
* every partition's own ``scan_en`` and ``test_mode`` pins are high when the
  top's port of that name is.

Every sequential cell that is not a shift stage is listed with its reason in
the check's log.

For a clock gate, the check finds the values that each pin can take with the
port held high and every other input free. It evaluates the Liberty
functions of the cells in front of the pin. Then it applies the cell's
state table at clock low and its output function ``CLK * int_GATE``. The
gate passes only if the enable node is set for every value of the free pins
and the output then equals the clock. This covers buffers, inverter pairs
and OR logic alike, and a tie cell gives a constant. The search only follows
nets that the held port or a tie cell reaches, so it never enters the deep
logic cones.

The shift simulation (``tests/scan/run.sh``) counts the flip-flops of the
netlists from the same Liberty groups and requires the chains to hold
exactly that many. It also lists every clock gate of the netlist, with the
tiles' gates under each tile instance. The testbench counts each gate
output's rising edges through the 7,999 clock cycles of the flush, with
``scan_en`` and ``test_mode`` high, and a rise to an unknown value does not
count.

Commands::

  LEVEL=trg_tile BUILD_DIR=build/scan_work/final/trg_tile PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 \
    SCAN_CHECK_DB=build/trg_tile/6_final.odb ROUTER -no_init -no_splash -exit -threads 4 scripts/scan_check.tcl
  LEVEL=inari_trg BUILD_DIR=build/scan_work/final/inari_trg ... SCAN_CHECK_DB=build/inari_trg/6_final.odb ...
  SCAN_BUILD=build/scan_work/final/sim bash tests/scan/run.sh trg_tile build/trg_tile/6_final.v
  SCAN_BUILD=build/scan_work/final/sim bash tests/scan/run.sh inari_trg build/inari_trg/6_final.v build/trg_tile/6_final.v
  PNR_TOOL=ROUTER SCAN_TEST_BUILD=build/scan_work/test bash tests/scan/bad_inputs.sh

``ROUTER`` is the router's command from ``tools/``. All were run on the routed
databases and netlists of 2026-12-23 (tile finished at 06:03, top at 06:15),
which read 6_final.odb and 6_final.v and change neither.

Sequential cells
================

==================  ==========  ========  =========
Cell                Kind        trg_tile  inari_trg
==================  ==========  ========  =========
sg13g2_sdfrbpq_1    flip-flop   3,102     2,639
sg13g2_sdfrbpq_2    flip-flop   142       86
sg13g2_dllrq_1      latch       0         16
sg13g2_slgcp_1      clock gate  5         37
SRAM macro          SRAM        0         8
trg_tile            partition   0         4
Total                           3,249     2,790
==================  ==========  ========  =========

==================================  ========  ==============================
Chains                              trg_tile  inari_trg
==================================  ========  ==============================
Chains                              4         8
Flip-flops in the netlist           3,244     2,725 own, 15,701 with tiles
Flip-flops on chains (database)     3,244     2,725 own
Chain lengths (database)            4 x 811   340 or 341 own + 2 x 811
Chain lengths (shift simulation)    4 x 811   1,962 (3 chains), 1,963 (5)
Flip-flops on chains (simulation)   3,244     15,701
==================================  ========  ==============================

Cells that are not shifted
==========================

================================  =====  ========================================
Cells                             Count  Reason
================================  =====  ========================================
Tile clock gates                  5      transparent in shift, ``SCE`` on the
                                         tile's ``scan_en`` port directly
Top lockup latches                16     on a chain where it changes clock,
                                         reset tied high
Top clock gates                   37     transparent in shift, ``SCE`` from
                                         ``scan_en`` through 5 to 14 buffers
                                         or inverters
SRAM macros                       8      contents are not shifted
Tiles                             4      chains walked through, each tile
                                         checked at its own level
================================  =====  ========================================

Each chain k has two lockup latches, ``scan_lockup_k_0`` after its last
``clk_core`` flop before the ``clk_cfg`` flops, and ``scan_lockup_k_1`` after
the last ``clk_cfg`` flop before the chain's final ``clk_core`` flop. For
example, chain 0 runs from ``u_feeder.delay2[4]`` through
``scan_lockup_0_0`` into ``u_regs.g_channel[0].thr[21]``. The log gives the
pair of flops for every latch.

=========================  =====  =====================  =======  =========
Clock gates                Count  Test enable from       scan_en  test_mode
=========================  =====  =====================  =======  =========
trg_tile, every gate       5      port scan_en           opens    no
u_core_ctrl                2      scan_en, 6 buffers     opens    no
u_readout                  4      scan_en, 5 buffers     opens    no
u_regs                     15     scan_en, 7 or 8        opens    no
u_ring                     16     scan_en, 12 to 14      opens    no
=========================  =====  =====================  =======  =========

The tiles' ``scan_en`` pins take the top's port through 8 to 17 buffers or
inverters and their ``test_mode`` pins through 3 or 4, and both are high
when the port is. The counts in the table are of such single-input cells.
No gate opens on ``test_mode`` alone, since the RTL gives ``scan_en`` to
every gate's test enable. In capture, with ``test_mode`` high and
``scan_en`` low, each gate follows its functional enable, which the scan
flops drive.

The shift simulation saw every gate output rise on each of the 7,999 clock
edges, 5 gates at the tile and 57 at the top (37 of its own and 5 in each
tile).

Bad inputs
==========

``scripts/test_scan_check.tcl`` makes each bad copy from the routed
database, in a session of its own, and writes it as a database and a
netlist. It then runs the check on the good database and on both copies.
``tests/scan/bad_inputs.sh`` runs it at both levels and then the shift
simulation on the bad netlists. It ended with ``6 passed, 0 failed`` in 9 s.

* Plain flop: the first scan flop by name whose output feeds the next flop's
  scan input directly (``coefficients[0]`` at the tile,
  ``u_cfg_reset.stage1`` at the top) is swapped to ``sg13g2_dfrbpq_1``, and
  the next flop shifts from its scan input.
* Gate tied low: the first clock gate by name (``u_boxcar.u_threshold_gate``
  at the tile, ``u_core_ctrl.u_snapshot_gate`` at the top) has its ``SCE`` on
  a new ``sg13g2_tielo``.

===============  =========  ==========  ==========  ==========  ==========
Case             Level      Old check   New check   Old shift   New shift
===============  =========  ==========  ==========  ==========  ==========
Routed level     trg_tile   pass        pass        pass        pass
Routed level     inari_trg  pass        pass        pass        pass
Plain flop       trg_tile   pass        fail        pass        fail
Plain flop       inari_trg  pass        fail        pass        fail
Gate tied low    trg_tile   pass        fail        fail        fail
Gate tied low    inari_trg  pass        fail        fail        fail
===============  =========  ==========  ==========  ==========  ==========

The old checks were run from a copy of the previous commit's scripts and
testbench on the same bad copies. The old shift simulation passed a plain
flop with 3,243 scan flops at the tile and 15,700 at the top. It failed on a
gate tied low only because chains 2 and 3 of the tile, and 6 and 7 of the
top, never became known, and it did not name the gate. The new runs
report::

  scan check: coefficients\[0\]$_DFF_PP0_ (sg13g2_dfrbpq_1) is a plain flop, never swapped to a scan type
  scan check: chains hold 3243 of the 3244 flip-flops
  scan check: clock gate u_boxcar.u_threshold_gate.u_cell blocks its clock with scan_en and with test_mode high (SCE: scan_test_tie)
  scan trg_tile: FAIL, the chains hold 3243 flops and the netlist 3244 flip-flops
  scan_tb: FAIL clock gate u_core_ctrl.u_snapshot_gate.u_cell passed 0 of 7999 clock edges in shift

``scripts/test_top_scan_check.tcl`` still fails a bypassed lockup latch (now
also as a latch on no chain) and a chain that ends on a synchronizer. The new
check passes on the stitched top (4_1_stitch.odb), where the flow runs it
from the stitch hook.

What was not run
================

The flow was not rerun, so the stage hook and the tile's final check were
only run by hand on the existing databases. The make targets were not used
either, since the changed scripts change the stage stamps and make would
rebuild both levels. Capture with ``test_mode`` high and ``scan_en`` low is
not simulated, and the SRAMs' own test logic is not checked. The clock-gate
search is structural. Logic that reconverges on a gate's test pin could make
it report a gate as blocking when it is not, but never the other way round.
