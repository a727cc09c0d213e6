=========================================
Clock survey: release 1.3 at 6.0 ns
=========================================

The next implementation of the block will run clk_core faster than 150 MHz.
To see where the design stands, we synthesized and placed the release 1.3
sources of both levels with clk_core at 6.0 ns instead of 6.667 ns, and ran
the section loop trial at 6.0 ns as well. Everything else is as the flow has
it: scan flops swapped in at the floorplan, the instantiated clock gates,
5% OCV derates, 0.2 ns setup uncertainty, ideal clocks at placement and the
slow corner. Nothing released was changed, and no design change was tried.

At placement the tile meets 6.0 ns with 0.287 ns to spare, set by the loop
of section 0, and has no failing endpoint. The top misses by 0.067 ns on
384 endpoints, which are exactly the 8 x 48 registers that capture the SRAM
read data. With the macro clocks 1 ns early, as the clock tree will give
them, the read has 0.933 ns, and the top's next worst path is the ring's
read address at 0.263 ns. The section trial closes its loop with 0.159 ns,
against 0.639 ns at 6.667 ns.

Setup
=====

The trial folder is ``build/clock_survey`` of a clone. It holds links to the clone's ``Makefile``, ``flow/``, ``tools/`` and
``scripts/``, a link ``rtl`` to the 1.3 copy and copies of the constraint
files with the period changed. Every make call runs in that folder, so the
stages read the copies where they read ``constraints/<level>/flow.sdc``.

==========================  ===========================================================================
Item                        Value
==========================  ===========================================================================
Commit                      ``b493ef8`` first, then ``e57ba5e`` with the same results
Command                     ``RELEASED_BUILD=<released build> bash scripts/clock_survey.sh``
Sources                     ``build/metal/src/rtl``, the copy of ``rtl/`` that ``make metal-src`` makes
Tile RTL list               ``RTL_trg_tile``, the Makefile's own list moved onto ``build/metal/src/rtl``
Top RTL list                ``RTL_inari_trg``, likewise
Period                      ``set period 6.0`` and ``set core_period 6.0`` in copies of each level's
                            ``flow.sdc``, ``-period 6.0`` in a copy of ``flow/trial/section.sdc``
Unchanged                   clk_cfg 40 ns, uncertainty, derates, port budgets, ``tile.sdc``, ``top.sdc``
Targets                     ``trg_tile-synth``, ``trg_tile-floorplan``, ``trg_tile-place``,
                            ``inari_trg-synth``, ``inari_trg-floorplan``, ``inari_trg-place``,
                            ``section-trial`` of ``tools/section_trial.mk``
Threads                     ``THREADS=4``, one stage at a time on four cores
Tile views for the top      ``trg_tile.lef`` and ``trg_tile_slow.lib`` copied read-only from the
                            released ``build/trg_tile``, kept from remaking by ``make -o``
                            (checksums in ``released_views.sha256``)
Unit paths                  ``flow/survey/units.tcl``, a timing session on each ``3_place.odb``
                            with the stage's own load and placement parasitics, written to
                            ``3_place.units.txt`` and ``3_place.units.rpt`` (step ``units``)
Released paths at 6.667 ns  the same session on copies of the released ``3_place.odb`` of both
                            levels, in ``build/clock_survey/released``
Utilization                 ``scripts/check_floorplan.py`` on ``2_floorplan.def`` and ``3_place.def``
Tables                      ``scripts/clock_survey.py``, written to ``tables.txt``
==========================  ===========================================================================

The first run was made at ``b493ef8``, where ``make metal-src`` still
applied both patches to sources that already carried them, so its 1.3 copy
was made at ``6d4bc01``; it is byte-equal to the merged ``rtl/``. The whole
script ran again at ``e57ba5e``, where ``metal-src`` copies ``rtl/``, in a
fresh folder, and gave byte-equal synthesis counts, stage summaries, unit
paths, loop and SRAM reports at both levels and the same section loop path.

The trial folder also needs ``rtl`` itself, since the synthesis script
evaluates its default list, a glob of ``rtl/*.sv``, even when it is given
one. The link points at the 1.3 copy, and the list that synthesis reads is
the one on the make command line.

When a loop misses, the tile's place stage stops after its loop report and
saves no database. For that case the script places the tile a second time
from the same floorplan with ``loop_report`` off in a trial copy of
``flow/trg_tile/config.tcl``, and compares the two timing reports. At
6.0 ns the loops met, so the first placement stands. The fallback was run
once in a scratch folder at 5.0 ns, where section 0's loop missed, and its
two placements gave byte-equal ``3_place.summary.txt`` and
``3_place.timing.rpt``.

The query that writes the unit paths checks the worst slack of its own
session against the stage's ``3_place.summary.txt`` and stops on a
difference of more than 0.5 ps, and it passed at both levels and at both
periods.

The whole script ran a second time in a fresh folder
(``build/clock_survey_rerun``, 128 s) and gave byte-equal synthesis counts,
stage summaries, timing, loop and SRAM reports at both levels, and the same
section loop path.

Not run: scan stitching, clock tree, routing and everything after, the typ
and fast corners, the shift mode, abstracts of the 6.0 ns tile, sign-off,
equivalence and simulation.

Cells and utilization
=====================

Both levels synthesized at 6.0 ns without the clock being relaxed, and the
synthesis log gives the clock as met on its own layout estimate. The tile
grows by 1,130 cells (3.8%), 1,099 of them in the two sections (8,413 and
8,521 cells at 6.667 ns, 8,915 and 9,118 at 6.0 ns, counted by instance
path in each ``1_synth.v``). The 1.3 top, synthesized at 6.667 ns for the
metal-only fix, has 6,378 cells, so the top grows by only 17 cells for the
shorter period. The released top was built from the 1.0 sources, which is
why its flops differ.

=========================  =========  ==========  ===========  ===========  =============
Figure                     Tile 6.0   Tile 6.667  Top 6.0      Top 6.667    1.3 top 6.667
=========================  =========  ==========  ===========  ===========  =============
Synthesized cells          31,095     29,965      6,395        6,180        6,378
Logic cells                30,756     29,450      5,925        5,698        5,905
Flops                      3,244      3,244       2,834        2,725        2,834
Buffers                    337        513         468          480          471
Synthesized area (um2)     426,986.8  415,763.8   3,473,375.2  3,466,513.8  3,473,319.2
Floorplan utilization (%)  67.8       67.8        62.1         61.4         n/a
Placed instances           33,178     31,859      9,503        9,293        n/a
Placed utilization (%)     70.5       70.1        64.0         63.3         n/a
Setup WNS (ns)             0.287      0.485       -0.067       0.521        n/a
Setup TNS (ns)             0          0           -24.013      0            n/a
Failing endpoints          0          0           384          0            n/a
Hold WNS (ns)              0.196      0.195       -0.601       -0.601       n/a
=========================  =========  ==========  ===========  ===========  =============

Sources: ``1_synth.counts.txt``, ``3_place.summary.txt``,
``3_place.floorplan_check.txt`` and ``3_place.units.txt`` of each level in
``build/clock_survey/build``, and of the released levels in
the released build (counts and summaries) and
``build/clock_survey/released/build`` (utilization and failing endpoints).
The 1.3 top's counts are ``inari_trg_metal/1_synth.counts.txt`` of the released build.
The hold figure of the top is at the SRAM inputs with ideal clocks, as in
the released placement.

The tile's floorplan script sizes the outline from the cells at 68%, so the
6.0 ns tile gets a die of 584.16 x 1220.94 um (``2_floorplan.log``) against
the released 577.44 x 1205.82 um. The top's tile slots are those of the
released LEF, and the top's outline is fixed. Kept at the released outline,
the 6.0 ns tile would be at 474,193 / 682,721 um2, that is 69.5%, still
inside the 68 +- 2% target.

Placed paths of the tile
========================

One row per unit, the worst setup path into its registers, from
``build/clock_survey/build/trg_tile/3_place.units.txt`` (full paths in
``3_place.units.rpt``). The period is 6.0 ns less the slack. The released
slack is that of the same query on the released placement at 6.667 ns. The
worst path into any register of a section is its loop path, and the
section rows agree with the flow's own ``3_place.loops.rpt``::

    section 0  registers  32  setup slack   0.287 ns
    section 1  registers  32  setup slack   0.362 ns

.. list-table::
   :header-rows: 1
   :widths: 12 26 26 7 7 8 30

   * - Unit
     - Start
     - End
     - Slack (ns)
     - Period (ns)
     - At 6.667 (ns)
     - Logic
   * - Section 0 loop
     - ``u_section[0].u_allpass.u_loop.y[18]``
     - ``u_section[0].u_allpass.u_loop.y[13]``
     - 0.287
     - 5.713
     - 0.504
     - Pair recursion of the even word, 25 cells: 3-bit chunk decode of the state, selection of the
       coefficient multiples (a22oi, nand4), compressor tree of both products with f and the rounding
       constant, carry network of the 26-bit sum, saturation
   * - Section 1 loop
     - ``u_section[1].u_allpass.u_loop.y[5]``
     - ``u_section[1].u_allpass.u_loop.y[17]``
     - 0.362
     - 5.638
     - 0.485
     - The same structure for the odd word, 33 cells, with g and the longer carry network of its
       33-bit sum
   * - Hilbert, even phase
     - ``u_hilbert.odd_line[2]``
     - ``u_hilbert.u_phase_even.difference4[16]``
     - 0.560
     - 5.440
     - 0.625
     - 17-bit symmetric pre-subtraction (tap 9 less tap 0), a ripple chain of a22oi and o21ai pairs,
       19 cells
   * - Hilbert, odd phase
     - ``u_section[1].u_allpass.u_loop.y[1]``
     - ``u_hilbert.u_phase_odd.near_difference[66]``
     - 0.619
     - 5.381
     - 0.686
     - Section 1's output fanned out to the tap line through five buffers and inverters, then the
       17-bit pre-subtraction
   * - Envelope
     - ``u_envelope.g_word[0].carry_save[9]``
     - ``u_envelope.g_word[0].energy[17]``
     - 0.413
     - 5.587
     - 0.560
     - 32-bit carry-propagate add of the carry-save pair of I^2+Q^2, upper 20 bits kept, 29 cells
   * - Boxcar and compare
     - ``u_boxcar.g_stream[0].window2[0]``
     - ``u_boxcar.g_stream[0].window4[21]``
     - 0.425
     - 5.575
     - 0.579
     - 23-bit add of the two-pair sum and its delayed copy, a ripple chain of a21oi and o21ai, 27 cells
   * - Tile inputs
     - ``coef_in[20]``
     - ``coefficients[20]``
     - 1.632
     - 4.368
     - 1.839
     - Port to input register behind 3.6 ns of input delay (0.6 of the period)
   * - Tile output
     - ``u_boxcar.trig_out``
     - ``trig_local``
     - 1.302
     - 4.698
     - 1.603
     - Output register to the port, 3.6 ns of output delay
   * - Reset release
     - ``rst_core_n``
     - ``u_hilbert.u_phase_odd.near_difference[67]``
     - 0.453
     - 5.547
     - 0.485
     - Reset buffer tree, bounded to half a period (3.0 ns), a mux and 13 buffers

Within 0.5 ns of failing there are 130 tile endpoints: 60 loop state flops,
the f, g and pending coefficient registers of the sections (45), the
envelope and boxcar adders (10) and 15 reset releases in the Hilbert
transformer (``tables.txt``).

Placed paths of the top
=======================

From ``build/clock_survey/build/inari_trg/3_place.units.txt`` and
``3_place.units.rpt``, as for the tile. The released slack is that of the
1.0 top's placement. Paths between the register block and the core are
bounded by ``set_max_delay`` to one clk_core period without clock latency,
so their bound shrinks to 6.0 ns with the period. The clk_cfg side of the
register port keeps its 40 ns clock, and its worst path, from ``cfg_req``,
has 23.350 ns.

.. list-table::
   :header-rows: 1
   :widths: 12 26 26 7 7 8 30

   * - Unit
     - Start
     - End
     - Slack (ns)
     - Period (ns)
     - At 6.667 (ns)
     - Logic
   * - Ring, SRAM read
     - ``u_ring.g_channel[3].g_bank[1].u_sram.u_macro/A_DOUT[15]``
     - ``u_ring.g_channel[3].g_bank[1].capture[15]``
     - -0.067
     - 6.067
     - 0.521
     - Macro clock to output, 5.533 ns with derate, straight into the capture flop (0.333 ns setup)
   * - Ring, read address
     - ``u_readout.issue_index[3]``
     - ``u_ring.g_channel[0].g_bank[0].mem_address[3]``
     - 0.263
     - 5.737
     - 1.423
     - Readout issue decision (index compare, queue occupancy), per-bank read decode and the load select of
       the macro address registers, fanned out through buffers, 17 cells
   * - Ring, into the macros
     - ``u_ring.g_channel[0].g_bank[0].mem_read``
     - ``u_ring.g_channel[0].g_bank[0].u_sram.u_macro/A_REN``
     - 3.952
     - 2.048
     - 5.375
     - Register to macro pin through two buffers
   * - Readout
     - ``u_readout.tag_channel[4]``
     - ``u_readout.g_queue[1].entry[18]``
     - 0.489
     - 5.511
     - 0.961
     - Select of one of the eight 48-bit read words (decode, six buffers with fanouts of 3 to 8, a22oi,
       and4, o21ai), then a 0.18 pF wire to the queue, 14 cells
   * - Coincidence
     - ``u_coincidence.ptc[0]``
     - ``u_coincidence.events[15]``
     - 0.660
     - 5.340
     - 0.965
     - Ring ready compare (fill against the post-trigger count, 10 bits) into the accept, then the
       16-bit event counter increment, 26 cells
   * - Feeders
     - ``u_core_ctrl.apply``
     - ``u_feeder.aligned[2]``
     - 1.015
     - 4.985
     - 1.584
     - ``apply`` picks the staged alignment for the 4:1 delay mux of the 96 sample bits, through fan-out
       buffers and a 0.16 pF wire, 12 cells
   * - Register port into the core
     - ``u_regs.g_channel[0].g_section[0].coef[9]``
     - ``u_core_ctrl.staged_coef[9]``
     - 0.924
     - 5.076
     - 3.470
     - Shadow to staging crossing, no logic: four drive-1 buffers, one on a 0.317 pF net with 1.93 ns slew
   * - Snapshot crossing
     - ``u_core_ctrl.snapshot_lost_hits[3]``
     - ``u_regs.cfg_rdata[3]``
     - 4.757
     - 1.243
     - 5.597
     - Read data mux of the register port, three gates
   * - Snapshot load
     - ``u_coincidence.ptc[0]``
     - ``u_core_ctrl.snapshot_status[0]``
     - 3.328
     - 2.672
     - 3.945
     - Ring ready compare into the status snapshot, 11 cells
   * - Tiles to the top
     - ``u_tile0/trig_local``
     - ``u_coincidence.local_q[0]``
     - 2.868
     - 3.132
     - 3.283
     - Clock to output of the tile's view (arriving at 1.091 ns), then two buffers across the band
   * - Top to the tiles
     - ``u_feeder.aligned[83]``
     - ``u_tile3/smp_in[11]``
     - 2.958
     - 3.042
     - 3.230
     - Wire across the band to the farthest tile, two buffers
   * - Reset release
     - ``rst_core_n``
     - ``u_core_ctrl.staged_coef[21]``
     - 0.384
     - 5.616
     - 1.036
     - Reset buffer tree, bounded to one period, a mux and 22 buffers

The worst path into the staging registers (``u_core_ctrl.staged_*``) is
the register port row above. The read path from the flow's own
``3_place.sram.rpt``, with ideal clocks and with the macro clock pins 1 ns
early::

    == ideal clocks: read -0.067 ns, into the macros 3.952 ns setup, -0.601 ns hold
    == macro clock pins 1 ns early: read 0.933 ns, into the macros 2.952 ns setup, 0.399 ns hold

Of the top's endpoints within 0.5 ns, apart from resets, there are four
read address registers (worst 0.263 ns), one macro enable (0.481 ns) and
four readout queue entries (0.489 ns).

Port paths
==========

The port budgets count from the mean clock arrival at the registers
(``at_mean_arrival`` in ``top.sdc``), so after the clock tree a port path
gains or loses only the difference between its register's insertion and the
mean, not the insertion itself. We took each register's late arrival at the
slow corner from the released top,
``views/inari_trg/clock_insertion.slow.csv`` of the release 1.3 run's build.
That file was made from ``build/inari_trg/6_final.odb`` of the release 1.3
run, which is byte-equal to that of the released build used here,
and its register mean of 2.457 ns is the one in that build's
``6_final.top_clock.rpt``. An input path gains its capture register's offset
from the mean, and an output path loses its launch register's offset.
Every bit was combined with its own register, and the table gives the worst
bit before and after.

========  =======  ============  ==============  ===============  =========  ======  ==============  ===========
Port      Budget   Placed        Worst bit with  Register         Insertion  Offset  With            At 6.667
          (ns)     (ns)          insertion                        (ns)       (ns)    insertion (ns)  placed (ns)
========  =======  ============  ==============  ===============  =========  ======  ==============  ===========
smp_data  in 2.7   2.485 ([78])  smp_data[93]    ``capture[93]``  2.421      -0.036  2.480           3.139
rd_ready  in 3.0   0.526         rd_ready        ``rd_data[25]``  2.401      -0.057  0.469           0.961
rd_data   out 3.3  1.935 ([4])   rd_data[4]      ``rd_data[4]``   2.410      -0.048  1.983           2.754
rd_valid  out 3.3  1.908         rd_valid        ``rd_valid``     2.409      -0.048  1.956           2.671
rd_first  out 3.3  1.924         rd_first        ``rd_first``     2.403      -0.054  1.978           2.657
trig_out  out 3.3  2.080         trig_out        ``trig_out``     2.413      -0.045  2.125           2.795
========  =======  ============  ==============  ===============  =========  ======  ==============  ===========

The registers are ``u_feeder.capture[*]``, ``u_readout.rd_data[*]``,
``u_readout.rd_valid``, ``u_readout.rd_first`` and
``u_coincidence.trig_out``. The placed slacks are the ``port`` lines of
``3_place.units.txt``, and the input figures agree with the flow's
``3_place.sram.rpt`` (smp_data 2.485 ns, rd_ready 0.526 ns). All ports
keep their budgets at 6.0 ns. Had the whole insertion been added to the
output paths, as if the budgets counted from the clock pin, they would lose
another 2.4 ns and fail, but that is not how the constraints define them.

Section loop trial
==================

``section-trial`` of ``tools/section_trial.mk`` with ``SECTION_SDC`` set
to the 6.0 ns copy and the 1.3 section sources. To know that the current
RTL still matches the record "All-pass section: loop timing trial", we also
ran it once more at 6.667 ns with the unchanged constraints
(``build/clock_survey/section_6p667``). That run repeats the recorded
figures exactly.

=========================  ===========  ==============  ==========================
Figure                     6.0 ns       6.667 ns again  6.667 ns, as recorded
=========================  ===========  ==============  ==========================
Cells after synthesis      9,036        8,396           8,396
Flops                      418          418             418
Synthesized area (um2)     102,198      96,423          96,423
Loop, state to state (ns)  0.159        0.639           0.64
Loop, any start (ns)       0.117        0.481           0.48
Section WNS (ns)           0.08         0.47            0.47
Hold WNS (ns)              0.38         0.31            0.31
Placed area (um2)          111,058      104,872         104,872
=========================  ===========  ==============  ==========================

Sources: ``synth_results.txt``, ``place_loop_path.txt``,
``place_loop_any_path.txt``, ``place_slack.txt`` and ``place_area.txt``
in ``build/clock_survey/section/trial`` and
``build/clock_survey/section_6p667/trial``. The worst state-to-state
endpoint at 6.0 ns::

    u_loop.y[26]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)    5.44    5.28    0.16 (MET)

The loop meets 6.0 ns alone, but by 0.159 ns, below the 0.4 ns bar that
the trial set at 6.667 ns, and with 640 more cells.

What would shorten the paths
============================

Only the SRAM read fails at placement. These are options for it and for
the paths that are likely to fail once the clock tree and the wires are in.
None of them was tried.

The SRAM read needs 5.533 ns of macro delay, 0.333 ns of setup and 0.2 ns
of uncertainty, so it implies 6.067 ns with ideal clocks. The flow already
clocks the macros about 1 ns early (``sram_clock_early``), which gives
0.933 ns at placement, and the released tree put them 1.110 to 1.437 ns
ahead of the register mean (``6_final.top_clock.rpt``). A larger early value would buy
more, at the cost of setup into the macros (2.952 ns left at 1 ns early).
A two-cycle read with a multicycle exception and a testbench assertion,
the fallback kept for this path, removes it from the period altogether.

The section loops have 0.287 and 0.362 ns at placement. In the released
tile the loops lost about 0.32 ns from placement to the routed database
(0.504 and 0.485 ns in ``3_place.loops.rpt``, 0.172 and 0.170 ns in
``6_final.loops.rpt`` of the released build). If they lose as much at
6.0 ns, section 0 would end about 0.05 ns short and section 1 about
0.05 ns over. The loop has no register to move, since it closes in one
cycle by design. The options are a hand-built 4:2 compressor tree and
parallel-prefix adder, which the section trial left to the synthesizer,
and a recoding of higher radix, so that fewer rows enter the tree.

The read address path (0.263 ns) decides the read in the same cycle that it
loads the macro address registers. Registering the read decision, or the
per-bank decode, would cut it in two, at the cost of one more cycle between
issue and capture, which the readout's tag pipeline and queue depth would
have to follow.

The readout select (0.489 ns) and the envelope and boxcar adders (0.413 and
0.425 ns) are single-cycle data paths. Copies of ``tag_channel`` for each
group of banks would shorten the select's fan-out. The envelope's final
32-bit add and the boxcar's 23-bit adds can take a faster adder form or a
pipeline stage, each stage adding one cycle to the trigger latency, which
has at least 7 spare cycles of its 48.

``rd_ready`` keeps 0.469 ns with insertion. It reaches the output
registers' load through 9 cells, and a register on it, with one more word
in the skid buffer, would make it register to register.

The register port crossing into the staging registers (0.924 ns) is a wire
with weak repeaters, not logic. At 6.667 ns the same path had 3.470 ns with
drive-2 buffers. Stronger repeaters, or staging regions nearer the register
block, would restore it.

Not checked
===========

The 6.0 ns tile was not hardened, so the top used the released tile's views
and their 6.667 ns implementation. Its outline grew and no longer fits the
top's tile slots unless the utilization goes up to 69.5%. The released
figures of the top are those of the 1.0 sources, and the port insertions
come from the 1.0 top's clock tree. The 1.3 top, which kept the 1.2 spare
placement, reports a wider register spread (2.271 to 2.980 ns around a
mean of 2.503 ns in its ``6_final.top_clock.rpt``), and its per-register
insertions were not read. The insertion offsets leave out derates on the
clock paths and reconvergence pessimism. Hold was not repaired or
measured beyond the flow's placed figures.

Run times
=========

=========================  =======
Stage                      Seconds
=========================  =======
Tile synthesis             82
Tile floorplan             1
Tile placement             16
Top synthesis              8
Top floorplan              1
Top placement              10
Section trial at 6.0 ns    11
Section trial at 6.667 ns  5
=========================  =======

From ``build/clock_survey/stage_times.txt``. The second section run was
timed by hand, and each unit path query took about a second.
