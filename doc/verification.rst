=============================
Inari-TRG project checks
=============================

The testbench and the sign-off command check the function, the timing of each
level and the layout. Five checks of our own cover what they leave out:
unknown values after reset, the scan chains as stitched, timing across the
tile boundary with the tiles' own netlists, the trigger latency of the
netlists and the antennas of nets that cross a tile's edge. Each one exits
non-zero on a miss, and a missing input, a crash or a time-out counts as a
miss. The simulator commands are in ``tools/checks.mk``.

=======================  ==========================================  =====================
Check                    Command                                     Build folder
=======================  ==========================================  =====================
Four-state start         ``tests/xcheck/run.sh rtl``,                ``build/checks/xcheck``
                         ``tests/xcheck/run.sh netlist [TOP TILE]``
Scan shift               ``tests/scan/run.sh trg_tile``,             ``build/checks/scan``
                         ``tests/scan/run.sh inari_trg``
Flat timing              ``scripts/flat_timing.sh [TOP_STAGE         ``build/checks/timing``
                         [TILE_STAGE]]``
Trigger latency          ``scripts/netlist_latency.sh [final|synth   ``build/checks/latency``
                         |TOP TILE]``
Strict antennas          ``scripts/strict_antenna.sh LEVEL [GDS]``,  ``build/checks/antenna``
                         ``tests/antenna/run.sh`` (bad input)
=======================  ==========================================  =====================

Four-state start
================

``tests/xcheck/xcheck_tb.sv`` starts ``inari_trg`` with every register, every
SRAM word and every input unknown, except ``scan_en`` and ``test_mode``, which
are low. Both resets are then asserted at their minimum length (four cycles of
their own clock), overlapping. From the moment a reset is asserted, the
outputs of its domain must be known at every change and at every edge:
``trig_out``, ``rd_valid`` and ``rd_first`` for ``rst_core_n``, ``cfg_ack``
and ``cfg_rdata`` for ``rst_cfg_n``. ``rd_data`` must be known at every edge
at which ``rd_valid`` is high. ``smp_data`` and ``rd_ready`` are unknown while
``rst_core_n`` is low and random after it, with an impulse every 97 cycles.
``scan_in`` stays unknown throughout. Between requests ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` are unknown, since the master holds them only
while it requests (interface description, Register port). The reads cover
0x0000 to 0x0009 and 0x0009 again in the first cycles after a ``clk_cfg``
reset.

The commits follow partial configurations, so that every register that was
not written carries its reset value into the active set. An unknown
coefficient, threshold, alignment, delay or post-trigger count would reach
``trig_out`` or the readout, because all four channels are enabled.

=====  =====================================================================
Step   Stimulus
=====  =====================================================================
1      ``CONTROL`` (trigger on, all channels), ``THR`` of channel 1 and
       ``COEF`` of channel 2, section 0, then ``COMMIT``. A status read
       waits for the commit, then registers 0x0000 to 0x0006 are read
2      Impulses until an event has been read out with random ``rd_ready``
3      ``DELAY`` of channel 1 and a window of 4, ``COMMIT``, then a
       ``rst_cfg_n`` reset in traffic
4      A ``rst_core_n`` reset, then ``POSTTRIG``, ``CONTROL`` and ``THR``
       of channel 1 and ``COMMIT``, and a second event read out
=====  =====================================================================

The run must see at least two triggers and two ``rd_first`` words, so that
the readout was exercised. It takes about a second on the RTL and three on
the netlists.

Scan shift
==========

``tests/scan/scan_tb.sv`` holds a stitched netlist in shift mode
(``scan_en = 1``, ``test_mode = 1``, resets inactive) with one 40 ns clock on
``clk_core`` and ``clk_cfg``, and every functional input unknown. It finds
each chain's length twice. First, a flush of zeros from the unknown start
makes ``scan_out`` known after exactly as many shifts as the chain has
flip-flops. Second, a single 1 is shifted through. Both counts must agree.
Then the pattern 0011 0101 followed by 248 random bits goes through all
chains at once and must come out unchanged after the chain's length. The
script counts the flip-flops of the netlist from the library's Liberty view,
every cell with an ``ff`` group whatever its type (at the top, its own plus
four times the tile's), and the sum of the chain lengths must equal it. So a
flip-flop that was never swapped to a scan type is caught, as well as one
left off a chain. Lockup latches and clock gates add no shift. The testbench
also counts the rising edges of every clock gate's output through the flush,
with ``scan_en`` and ``test_mode`` high, and each gate must pass every clock
edge.

The database check (``scripts/scan_check.tcl``, either level, run by
``make LEVEL-scan-check``) lists every sequential cell by type and every one
that is not a shift stage with its reason: lockup latches with the flops on
either side, clock gates, SRAMs and tiles. It traces each clock gate's test
enable through the cells' Liberty functions and the gate's state table, and
fails unless the gate passes its clock with ``scan_en`` or ``test_mode``
high. Every gate of both levels takes ``scan_en`` on its test enable, so in
capture (``test_mode`` high, ``scan_en`` low) the gates follow their
functional enables. ``make test-scan-check`` swaps one scan flop back to its
plain twin and ties one gate's test enable low at each level, and passes
only if the database check and the shift simulation fail on both. The
figures are in ``runs/scan.rst``.

``run.sh`` takes ``6_final.v`` of the level, or else writes a netlist from its
latest stitched layout stage (``5_3_eco`` back to ``4_1_stitch``). The kit's
cell models are used as they are, without their specify blocks. A chain with
an odd number of inverters would fail the check, which is what we want,
since the chains are stitched from ``Q``.

Flat timing
===========

``scripts/flat_timing.tcl`` runs in OpenSTA. It reads the top's netlist and
the tile's netlist, which links under all four tile instances because no
timing view of ``trg_tile`` is loaded. It reads the top's SPEF and the tile's
SPEF once for each of ``u_tile0`` to ``u_tile3`` (``read_spef -path``), then
``constraints/inari_trg/func.sdc`` or ``shift.sdc`` with propagated clocks.
The top's derate for the tile views matches nothing here, so the tiles get
the same 5% OCV as every other cell. ``scripts/flat_timing.sh`` runs the four
sessions (two modes, slow and fast) and prints setup and hold WNS and TNS,
and the worst setup and hold slack of the paths through the tile pins. Any
negative slack is a miss.

With ``final`` stages the script takes the flow's extraction of each level
at each corner (``6_final.slow.spef``, ``6_final.fast.spef``). The kit's
extraction rules are nominal, so the flow scales their capacitance by 1.12 at
the slow corner and 0.88 at the fast one, through the SPEF's capacitance
unit. The port budgets count from a register clock pin near the mean clock
arrival, and in the flat netlist the tiles' registers would move that mean by
about 0.5 ns. With ``final`` stages the budgets therefore count from the
reference pins that the top's own mode timing chose, which the finish stage
writes to ``6_final.MODE.reference.txt``, so the ports are held to the same
budgets as in the top's sign-off. For an earlier stage it writes the netlist and placement-estimated
parasitics from that stage's DEF (``scripts/estimate_parasitics.tcl``). A
session takes about 100 s.

Trigger latency on netlists
===========================

``scripts/netlist_latency.sh`` runs the testbench's ``latency`` run on the
top's netlist with the tile's netlist, the kit's cell models and the SRAM
model. It fails on a bench failure, on a missing ``FIGURE trigger_latency``
and when any channel takes more than 48 cycles (the specification's limit).
Without arguments it takes both levels' ``6_final.v``. The bench comes from
``LATENCY_BENCH``, ``tb/`` by default with ``+revision=00000104``; the
netlists of 1.0, 1.1 and 1.2 run with release 1.0's bench, as they did in
their own release runs, that of 1.3 with its own (``build/metal/src/tb``,
``+revision=00000103``) and that of 1.4 with ``build/fix/src/tb``.

Section loops
=============

The finish stage of the tile runs ``scripts/loop_report.tcl`` on the routed
database at the slow corner with OCV. For each section it reports the worst
path from a loop state register to another, and it stops the stage when a
loop misses setup, when its capture edge is not one ``clk_core`` period after
its launch edge (a multicycle path) or when no loop path is timed (a false
path). ``make test-loop-report`` runs it on the routed tile, then with a
multicycle path on section 0 and with a 4 ns clock, and passes only if the
report passes once and fails twice.

Strict antennas
===============

The tile's abstract carries no antenna figures, so a wire across its edge
can break the antenna rule in the merged GDS while the router's check and
the kit's deck pass. The kit's deck also counts any large diffusion on a net
as protection, which passes a gate that only a higher metal joins to its
driver. ``scripts/strict_antenna.sh`` writes a copy of the kit's deck in
which only an antenna diode protects a net, runs it on a level's GDS in
KLayout and fails on any marker. The top takes about 13 minutes.
``tests/antenna/run.sh`` writes a GDS with one gate on 2 mm of Metal1 and
no diode, and passes only if the check fails on it.

Results
=======

The last runs were those of ``make signoff`` from a clean checkout of
``5276bda``, on the routed netlists and layouts of both levels
(``runs/signoff_release.rst``). The flat timing used the flow's scaled
extraction of each level at each corner.

=================  ==============================  =====================================
Check              Netlists                        Result
=================  ==============================  =====================================
Four-state start   RTL, seed 1                     pass, 16,893 ``clk_core`` and 2,817
                                                   ``clk_cfg`` edges, 3 triggers, 6,502
                                                   words read (unknown inputs between
                                                   requests; the earlier bench read
                                                   17,904, 2,985, 4 and 6,553)
Four-state start   routed, both levels             pass
Scan shift         tile, routed                    pass, 4 chains of 811 (3,244 flops)
Scan shift         top and tile, routed            pass, 8 chains of up to 1,963
                                                   (15,701 flops, 16 lockup latches)
Trigger latency    routed, both levels             pass, 35 cycles on every channel
Flat timing        routed, both levels             pass (table below)
Section loops      routed tile                     +0.172 and +0.170 ns
Strict antennas    GDS of each level               pass, 0 markers at each level
=================  ==============================  =====================================

======  ======  =========  =========  ========  ========  ==============  =============
Mode    Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Boundary setup  Boundary hold
======  ======  =========  =========  ========  ========  ==============  =============
func    slow    0.166      0.000      0.262     0.000     1.261           0.853
func    fast    2.510      0.000      0.083     0.000     2.877           0.336
shift   slow    15.653     0.000      0.262     0.000     21.261          0.853
shift   fast    18.277     0.000      0.083     0.000     22.876          0.336
======  ======  =========  =========  ========  ========  ==============  =============

All figures are in ns. The worst setup path is inside each tile, and the
worst hold path at the fast corner too. The worst paths through the tile
boundary are scan paths (``scan_in`` into a tile, and a tile's ``scan_out``
into a top flip-flop). They are timed in the functional mode too, because
the kit's Liberty does not make the scan input's checks conditional on
``scan_en``.

An earlier flat run held the ports to the mean clock arrival of all
registers, the tiles' included, and missed hold by 0.053 ns on ``smp_data``
into the feeder's capture registers. That mean lies about 0.5 ns ahead of
the top's own, so the ports are now held to the top's reference pins.

Failures on bad inputs
======================

Each check was also run on broken or missing inputs. The broken copies were
made in the check's build folder and are not committed.

=================  ========================================  ==========================================
Check              Bad input                                 Outcome
=================  ========================================  ==========================================
Four-state start   RTL with the reset of ``shadow_ptc``      121 unknown values: ``cfg_rdata`` and
                   removed                                   ``STATUS`` reads, then ``trig_out``
Four-state start   synthesized top with ``RESET_B`` of       20,721 unknown values on ``rd_valid``
                   ``u_regs.shadow_ptc[3]`` tied high        and ``rd_first``
Four-state start   1.3 RTL whose request decode takes        218 unknown values on ``cfg_ack``
                   ``cfg_we`` without ``cfg_req``            from the first idle cycle on
Scan shift         tile netlist with one ``SCD`` left open   chain 2 never known, 0 of 256 bits
                                                             compared
Scan shift         top netlist with one ``SCD`` left open    chain 5 never known
Scan shift         tile or top netlist with one scan flop    chains hold 3,243 of 3,244 (top 15,700
                   swapped to ``sg13g2_dfrbpq_1``            of 15,701)
Scan shift         ``SCE`` of one clock gate tied low        the gate passed 0 of 7,999 edges
Scan check         the same two databases, each level        "is a plain flop, never swapped to a
                                                             scan type", "clock gate ... blocks its
                                                             clock"
Trigger latency    tile netlist with 14 flip-flops added     49 cycles, bench failure
                   behind ``trig_local``
Trigger latency    no ``6_final.v``                          missing input
Flat timing        no ``6_final.v`` of the top               missing input
Flat timing        top at ``4_2_cts``, estimated parasitics  hold misses, -0.296 ns at fast
Section loops      multicycle path of 2 on section 0         stops, capture edge at 13.334 ns
Section loops      4 ns clock                                stops, -2.495 and -2.497 ns
Strict antennas    one gate on 2 mm of Metal1, no diode      7 markers (Ant.b, Metal1 to TopMetal2)
=================  ========================================  ==========================================

Mutant survivors
================

The sign-off's mutant draw left seven survivors at sign-off 3, recorded in
``runs/mutants.rst``. The ``warmup`` run kills one (the top's 16). Four are
proved equal to the RTL by ``make mutant-equiv-NAME``, which synthesizes a
patched copy of the RTL (``tests/mutants/apply_mutant.tcl``) and proves its
netlist against both the mutated and the unmutated RTL with the equivalence
checker: the tile's 19 and 21 with the registers paired, the tile's 5 and
the top's 26, registers that are never reset, inside
``tests/mutants/reset_env.sv``, which holds every reset for its minimum
length. The sign-off list runs these four proofs. Two stay listed as
weaknesses. The tile's input register ``sample`` (10) does differ at the
tile's own pins during reset, but at the top the feeder's output is cleared
by the same reset, and its proof was left undecided after 1,119 s. The top's
``!dropped`` stuck at 1 (32) only shows when the commit request falls and
rises again within three core cycles, which no input within the
specification does, and the checker, which takes the two clocks as
independent, cannot prove that. The sign-off's own figure counts neither
proofs nor reasons: tile 26 of 30 (86.7%), top 28 of 30 (93.3%).

Layer density
=============

Sign-off's DRC leaves the kit's density rules out. ``make density``
(``scripts/density.sh``) runs the kit's density deck on each level's GDS and
fails when a layer lies outside the kit's range. No fill is inserted by the
flow, so both levels fail it on the metals. Activ and GatPoly pass. The
figures below are from the GDS of the clean build of ``f8e9b54``:

=========  ==========  ========  =========  ==========
Layer      Range (%)   Tile (%)  Top (%)    Result
=========  ==========  ========  =========  ==========
Activ      35 to 55    37.95     35.30      pass
GatPoly    15 or more  20.20     19.76      pass
Metal1     35 to 60    32.06     30.62      miss
Metal2     35 to 60    9.69      12.66      miss
Metal3     35 to 60    11.91     16.15      miss
Metal4     35 to 60    17.71     19.64      miss
Metal5     35 to 60    14.78     16.27      miss
TopMetal1  25 to 70    0         16.90      miss
TopMetal2  25 to 70    0         0          miss
=========  ==========  ========  =========  ==========

The rules are global, over the whole layout, so the chip's fill decides them
in the end. The block's metals will need fill shapes from the chip's fill
step, or a fill stage of our own, before tape-out.

A trial in a scratch build of ``ecabde2``, not kept, ran the router's
``density_fill`` with the platform's fill rules (shapes of 2 x 5 um, and
10 x 5 um on TopMetal1) on the routed tile before extraction. It raised
Metal2 to 11.68%, Metal3 to 16.10%, Metal4 to 26.34% and Metal5 to 38.16%,
and placed no shape on Metal1, at a cost of 5 ps of setup. Fill of that
size passes Metal5 only, so a fill stage would need smaller shapes, down to
the kit's 1 um filler width, and the DEF's fill cell would have to be
streamed with the rest.

The kit's own filler and a gap-following fill were then tried on scratch
copies of both levels (``make fill-trial``, ``scripts/fill_trial.sh``,
``runs/density_fill.rst``). The kit's filler leaves every metal from Metal1
to Metal5 under 35% at both levels. The gap-following fill reaches them at
the top except Metal2 (34.96%), at a cost of at most 0.156 ns of setup slack
with the fill counted as ground. The trial is not part of ``make signoff``,
since the top takes about 30 minutes.

Release 1.1 ECO top
===================

The top of release 1.1 is the released top with the functional ECO
(``build/inari_trg_eco``). The same checks run on it with the released
tiles, through ``TOP_BUILD``, and ``make signoff`` lists them as the
``eco_*`` steps: four-state start on its netlist, the scan check of its
database and the shift simulation through every chain, flat timing, clock
insertion, trigger latency, floorplan and keep-out on its DEF, LEF and GDS,
and strict antennas. The four-state and latency runs use the release 1.0
testbench, since the ports are the same. That testbench never reads the two
new registers, so their values after reset are checked by the 1.1 bench on
the patched RTL only.

The ECO keeps the pins. ``pin_table.py --compare`` builds the pin tables of
the released and the ECO top's final DEFs and fails on any difference but
the header line, and ``tests/pins/run.sh`` shows it failing on a copy of a
DEF with ``trig_out`` moved by 5 um. The ECO's netlist is proved equal to
the patched RTL by the equivalence checker (``eco_equivalence``), besides
the sign-off command's own equiv and rtl checks.

The floorplan check reads the ECO's DEF with the released floorplan's DEF
for the utilization target, since the ECO has no floorplan stage of its own.

The 1.1 bench reads HIT_TIME and HIT_CHANNELS wherever a run reads the
status registers, and checks each coherent set against its own model of the
accepted hits. Survivor 110 of the 1.1 draw (the coincidence's WINDOW load
condition inverted, 1.0 logic) is caught by ``hit_time``. No drawn mutant
fell in the new logic, so 20 hand-made faults of it were tried on scratch
copies: 18 are caught, and two cannot be seen at the ports (a wrong reset
value of the snapshot's channel copy, which every read reloads first, and a
HIT_TIME decode that ignores address bits 8 to 15, which still reads 0). The
2^32 wrap of the count is not simulated (about 4.3e9 cycles). Its carry into
bit 16 is tested at 0xFFFF and 0x10000, and the upper half's own wrap is
not checked.

Release 1.2 spare levels
========================

The tile and top of release 1.2 are the released tile and the 1.1 top with
spare-cell groups (``build/trg_tile_spare``, ``build/inari_trg_spare``).
The checks run on them through ``TILE_BUILD`` and ``TOP_BUILD``, and ``make
signoff`` lists them as the ``spare_*`` steps, with the 1.2 top judged with
the 1.2 tiles wherever a check reads the tile's netlist, parasitics or GDS.

The scan check of each 1.2 database (``tests/scan/spare_database.sh``)
demands every functional flop on a chain, as before, and names the spare
flops, which are on no chain by design, with their count (44 in the tile,
42 at the top). It takes the spare list from the level's
``spare_cells.txt``, and a flop off a chain that the list does not name
fails it. ``tests/scan/spare_bad_input.sh`` leaves one spare out of the
list and passes only when the check then fails on that flop. The shift
simulation and the four-state run name the spare flops they leave out: the
spares have no clock, so they stay unknown, and their outputs are open. The
four-state bench judges the ports only.

The spare map (``scripts/spare_plan.py map``) fails on a group count other
than the plan's, a group without its full mix, a spare in a macro, a hard
blockage or the keep-out, a released cell moved, resized or removed, a new
net other than a tie net, or a row point further from every group than the
reach. ``tests/spare/bad_input.sh`` shows it failing with one group taken
out and with one released cell moved by a site, and shows the timing-view
comparison (``scripts/lib_compare.py``) failing on a view with one value
80 ps off. The tile's 1.2 LEF is compared with 1.0's byte for byte.

The top's clock insertion runs with the released tile's views, because its
sessions read the tile from the released folder; the LEFs are equal and the
timing views differ by at most 12.4 ps (``runs/spare_1_2.rst``). The 1.2
netlists are proved equal to the sources of their starts by the
equivalence checker (``spare_equivalence``): the tile with 3,293 registers
against the RTL's 3,249, the 44 spares among them.

Release 1.3 metal-only fix
==========================

The 1.3 top (``build/inari_trg_metal``) is the 1.2 top with ``REVISION``
wired on its spares. The testbench's register run checks the register from
the specification (Revision): its value, 0x000A to 0x000F, 0x0009 with each
of bits 4 to 15 set (0x0019 and 0x0029 return their own shadow registers),
writes of 0xFFFFFFFF and 0 to it, and reads in the first cycle after each
reset, during a core reset, right after a status read and while a commit is
in flight, each as fast as an ``ID`` read. It also cuts three reads of
0x0009 with ``rst_cfg_n`` 2, 12 and 31 ns into their acknowledge cycle
(``cfg_ack`` and ``cfg_rdata`` must be low 1 ns after, no transfer, and the
next read in the first cycle after the reset returns 0x00000103), and
writes 0x0009 while a commit is in flight, which must be acknowledged
within the cycles of a write to ``ID`` and change nothing. On 1.3 RTL copies
a request decode that holds a 0x0009 write behind a commit (11 cycles
against 3) and an acknowledge register with a synchronous reset each fail
the register run. These cases were run in the simulator, where all 12
bench runs pass on the 1.3 sources. In Verilator, which sign-off uses, a
draft that cut at 20 ns failed: that cut fell on the falling ``clk_cfg``
edge, at which the bench's monitor samples, so the bench raced itself. The
committed cuts avoid both edges, and all 12 runs pass in Verilator too
(built with ``-O0``, since the usual build took two hours). Every bench run of 1.1 passes on
the 1.3 sources; on the 1.1 sources, or with the value set to 0x00000102,
the register run fails. Sign-off runs the bench on the routed 1.3 netlist
(gatesim) and proves it against the 1.3 RTL (rtl) and the resynthesized 1.3
sources (equiv).

The fix's own scripts are checked on bad inputs. ``metal_patch.py check``
proves the patch module's bound product equal to the read-accept term over
all values of its 21 register outputs, and ``tests/metal/patch_bad_input.sh``
shows it failing on a term with a literal missing, a net that depends on an
unlisted register and a pin that does not exist.
``tests/metal/assign_bad_input.sh`` shows ``metal_assign.py`` failing on a
leg over the reach, a kind that no free spare can give and a cell that no
spare can stand in for, and passing over a used spare.
``tests/metal/gds_bad_input.sh`` shows the layer comparison failing on one
filler moved by a site and passing a Metal3 shape, and
``tests/metal/map_used.sh`` shows a rewired spare marked used. The route
stage stops on any change of a cell's name, master, place or orientation.
The 1.2 top's checks run on the 1.3 top as ``metal_`` steps.

Status reads across a core reset
================================

The ``handshake_resets`` bench run ends with status reads across a core
reset, from a fresh start after its own cases (``+test=status_core_reset``
runs them alone). They check that a status read is never answered while
the core is in reset. Each status register (0x0004 to 0x0008) is read with
``rst_core_n`` asserted in each ``clk_core`` cycle from the request's
``clk_cfg`` edge to one cycle past the transfer edge of an undisturbed read
(37 cycles, since the read takes 6 ``clk_cfg`` cycles), held for 15 cycles
and for the minimum of 4, so 370 reads in all. Before each read a commit
arms the trigger again, and one hit accepted and one refused on channel 0
move all five registers off their reset values. A normal read of the
register just before gives the value from before the reset. Both edges of
the reset are kept at least 0.6 ns from every clock edge, because a tie with
a ``clk_cfg`` edge races the port's monitor in Verilator. The run's master
samples ``cfg_ack`` 0.2 ns before each rising edge, since a reset after the
falling edge withdraws an acknowledge that the bench's usual monitor has
already seen there.

The run fails when:

* ``cfg_ack`` is high at a ``clk_cfg`` edge between the assertion of
  ``rst_core_n`` and the core's first edge out of reset, or is not low
  0.2 ns after the assertion,
* ``cfg_rdata`` is not zero outside a read's acknowledge, except up to the
  next ``clk_cfg`` edge after an acknowledge that a core reset withdrew (the
  port's monitor, interface description, Register port),
* a read transferred before the assertion returns anything but the value
  read just before, or one transferred after it anything but the value after
  reset (0 in all five registers),
* a read transferred after the assertion completes before the third
  ``clk_cfg`` edge after the core has left reset. The acknowledge of a new
  snapshot crosses a two-flop synchronizer, and a cleared snapshot reads the
  same as a new one, so only this timing tells them apart,
* a read is not completed within 32 ``clk_cfg`` cycles of the core leaving
  reset.

================  ==============  ==================================================
Sources           ``+revision``   ``handshake_resets`` in the simulator
================  ==============  ==================================================
1.4 (``rtl/``)    00000104        pass, 370 reads: 13 transferred before the reset
                                  and 357 after it, 59 of these with ``cfg_ack``
                                  withdrawn by the reset; the longest read ends 7
                                  ``clk_cfg`` cycles after the core left reset
1.3               00000103        fail, ``cfg_ack high at the falling clk_cfg edge
                                  25015 while the core is in reset (read of
                                  00000004, ...)``
================  ==============  ==================================================

The values after a core reset are all 0, so a cleared snapshot and a new one
differ in timing only. The run uses one seed, one point in each ``clk_core``
cycle and no commit in flight, and resets within 0.6 ns of a ``clk_cfg``
edge are not run. No case holds a shadow write behind a commit whose
acknowledge a core reset meets (design review, R14-1).

Merged sources and release digests
==================================

``rtl/`` and ``tb/`` hold release 1.4. The released builds read copies
that make derives by taking the patches of ``eco/`` out again
(``doc/spec.rst``, introduction). ``make source-check`` compares the
derived 1.0 RTL and bench, the 1.1 copy and the 1.3 RTL with the checksums
of the release 1.3 run's copies (``digests/sources.sha256``), and
``tests/digest/sources_bad_input.sh`` shows it failing on one byte changed
in the 1.0 register block and on a missing file. The patches are taken out
with no fuzz, so a patch that no longer fits stops the build.

The bench reads the expected ``REVISION`` value from ``+revision`` and
stops at time 0 without it. Each run of the bench gives it: the 1.3
design description adds ``+revision=00000103`` to each of its 12 runs, as
does the latency run of the 1.3 netlist, and the 1.4 design description,
``tools/bench.mk``, ``tests/run_bench.sh`` and the latency run of the 1.4
netlist give ``+revision=00000104``. The released benches of 1.0 and 1.1, which sign-off runs on
those builds, do not read ``REVISION`` and take no value.

=========================  ===================================  ========================
Check                      Sources and bench                    Build
=========================  ===================================  ========================
1.0 tile and top, 1.2      ``build/release_1_0/src``            ``trg_tile``,
tile sign-off                                                   ``inari_trg``,
                                                                ``trg_tile_spare``
1.1 and 1.2 top sign-off   ``build/eco/src``                    ``inari_trg_eco``,
                                                                ``inari_trg_spare``
1.3 top sign-off           ``build/metal/src``, without the     ``inari_trg_metal``
                           1.4 patch
1.4 top sign-off           ``build/fix/src``, a copy of         ``inari_trg_fix``
                           ``rtl/`` and ``tb/``
Four-state start           1.0 RTL (``xcheck_rtl``), 1.3 RTL    RTL
                           (``metal_xcheck_rtl``), 1.4 RTL
                           (``fix_xcheck_rtl``)
Latency on netlists        1.0 bench for 1.0 to 1.2, the 1.3    every routed top
                           and 1.4 benches for their tops
Mutant proofs and benches  1.0 RTL and bench                    mutant copies
Unit benches, bench in     ``rtl/`` and ``tb/``                 RTL
the simulator
=========================  ===================================  ========================

``make digest-check`` and the ``digest_`` steps of ``make signoff`` compare
every rebuilt GDS with its release run's digest layer by layer, and the
twelve released netlists with their checksums (``digests/README.rst``).
``tests/digest/bad_input.sh`` shows the GDS check failing on a filler moved
by one site, with nine layers named, and on a digest row taken out, the
checksum failing on a changed netlist, and an unchanged copy passing.

Not yet run
===========

The scan shift simulation covers shifting only, not capture. The four-state
start runs on the RTL at one seed in ``make signoff``.
