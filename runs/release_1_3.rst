=================
Release 1.3 run
=================

``make signoff SIGNOFF_ARGS=--record`` ran as one command in a fresh clone
of ``ac665a8`` with an empty build folder. It built 1.0, the 1.1 ECO, the
1.2 spares and the 1.3 metal-only fix, and passed all 83 steps in 218
minutes, sharing the machine with a CI dry run for its first 99 minutes.

===================  ============  ======  ======  =========
Sign-off             Verdict       Checks  Time s  Lane
===================  ============  ======  ======  =========
1.0 tile             SIGNOFF PASS  28      2,565   released
1.0 top              SIGNOFF PASS  30      2,140   released
1.1 top              SIGNOFF PASS  31      2,832   released
1.2 tile             SIGNOFF PASS  29      2,699   spare
1.2 top              SIGNOFF PASS  31      3,330   spare
1.3 top              SIGNOFF PASS  31      2,503   spare
===================  ============  ======  ======  =========

The 1.3 top against the 1.2 top of the same run, sign-off slack in ns:

==========  ============  ============  ============  ============
Corner      Setup 1.2     Setup 1.3     Hold 1.2      Hold 1.3
==========  ============  ============  ============  ============
slow func   0.229         0.229         0.261         0.259
typ func    1.995         1.996         0.161         0.160
fast func   2.495         2.495         0.057         0.072
shift       15.571 slow   15.574 slow   0.057 fast    0.072 fast
==========  ============  ============  ============  ============

The only change over 10 ps is fast hold, +15 ps, on the path
``u_readout.g_queue[1].entry[25]`` to the scan input of
``u_core_ctrl.staged_thr[88]``: the router shortened the staging clock
branch ``clkbuf_6_5__f_u_core_ctrl__0004_`` (181.3 to 159.5 fF), so the
capture clock arrives 14.7 ps earlier (``runs/metal_1_3.rst``). The changed
registers (``metal_paths``): ``cfg_rdata[0]``, ``[1]``, ``[8]`` setup at
slow 4.954, 4.642, 5.145 ns at 1.2 and 2.813, 2.933, 4.636 ns at 1.3, all
on the snapshot crossing; hold at fast 0.382, 0.399, 0.508 and 0.789,
0.799, 0.594 ns.

The layer comparison (``metal_layers``) gave the same ten masks as the
development build, Metal2 to TopMetal1 and Via1 to TopVia1, with every base
layer equal. The top's LEF is the 1.2 file (``metal_top_lef``). Strict
antennas 0 on every level. The CI dry run (``.ci/run`` in a fresh clone of
``7f0aacd``, empty ``HOME``) passed 20 of 20 in 99 minutes beside the
release run.

``make handoff`` ran on the release build after the sign-off command, in
the next session (8 s, every view already built): 31 files, manifest of
``ac665a8`` with a clean working tree (``runs/signoff.csv`` restored first),
release 1.3, the tile from ``build/trg_tile_spare`` and the top from
``build/inari_trg_metal``. The checksums are in ``doc/integration.rst``,
Release 1.3. Against the release 1.2 hand-off, 10 of the tile's 15 files
and the top's LEF and SDCs are byte-equal; the tile's GDS is equal once its
69 date records are masked; the pin files differ only in the commit of
their header; the tile's spare map gains its used/free column (all
free).

README sections of release 1.3
==============================

Until the sources were merged at release 1.3, the README opened with the
sections below, which are kept here as they stood. Paths and commands
in them describe the repository of that time.

Release 1.3
-----------

This is release 1.3 of Inari-TRG. It adds the read-only ``REVISION``
register at 0x0009 (0x00000103, ``MAJOR`` 1 and ``MINOR`` 3), so that
software can tell the release, which ``ID`` cannot (interface description,
Register map). The register is made in metal and vias only on ten spare
cells of the routed 1.2 top. Every cell, fill included, keeps its master and
place, the base layers are those of 1.2, and ten masks (Metal2 to TopMetal1,
Via1 to TopVia1) are made again. The pins, the outline, the keep-out, the
supplies, the tile and the top's LEF are those of 1.2. The change is a patch
to the sources (``eco/release_1_3.patch``) and, at the register boundary of
the routed netlist, a patch module that reuses two released nets
(``eco/release_1_3_patch.sv``, ``eco/release_1_3.bind``), mapped onto free
spares within the 246 um reach by ``scripts/metal_assign.py`` and connected
and routed by the stages in ``flow/metal`` (``doc/spec.rst``, Metal-only
fix; ``runs/metal_1_3.rst``).

Releases 1.0, 1.1 and 1.2 are still built and signed off: ``make signoff``
builds 1.0 from the unchanged sources, the 1.1 ECO on it, the 1.2 spares on
both and the 1.3 fix on the 1.2 top, and signs off all six (tile and top of
1.0, top of 1.1, tile and top of 1.2, top of 1.3) with the project's checks
on each.

The release run (``runs/release_1_3.rst``) ran ``make signoff`` as one
command from a clean checkout of ``ac665a8`` with an empty build folder:
SIGNOFF PASS on all six (1.0 tile 28, 1.0 top 30, 1.1 top 31, 1.2 tile 29,
1.2 top 31, 1.3 top 31 checks) and all 83 steps passed in 218 minutes. The
1.3 top keeps base layers, pins, pin order, outline, placement and clock
tree against the 1.2 DEF, with cells added, removed, moved and resized 0.
Setup +0.229 ns (as 1.2), hold +0.072 ns (1.2: +0.057, explained in the run
record). ``make handoff`` then built the 1.3 views on the release build
(31 files, clean manifest of ``ac665a8``, release 1.3; checksums in
``doc/integration.rst``, Release 1.3). Later commits add the held-wire trial
(``runs/metal_held.rst``), the four-state check with unknown request
fields, three register-run cases in the 1.3 patch's testbench, documents
and run records; none changes a released layout. A CI dry run of ``7f0aacd`` passed 20 of 20 in 99
minutes.

.. image:: ../doc/img/inari_trg_metal.png
   :width: 500

The register-block corner of the 1.3 top with the ten used spares and the
fix's new nets highlighted.

Release 1.3 targets
-------------------

Figures are from the release 1.3 run (``runs/release_1_3.rst``), and
project checks from its check list. Timing is sign-off's, setup at the
slow corner and hold at the fast corner in the functional mode.

==================================  ==============  ==================  ========================================
Target                              Required        Measured            Run
==================================  ==============  ==================  ========================================
Sign-off, 1.0 tile / 1.0 top /      SIGNOFF PASS    PASS x 6            release 1.3 run, ``ac665a8``
1.1 top / 1.2 tile / 1.2 top /
1.3 top
1.3 top setup / hold                >= 0            +0.229 / +0.072 ns  release 1.3 run (slack); 1.2: +0.229 /
                                                                        +0.057
Flat setup / hold, 1.3 top and      >= 0            +0.171 / +0.083 ns  metal_flat_timing
1.2 tiles
``cfg_rdata[0]``, ``[1]``, ``[8]``  >= 0            2.813 / 2.933 /     metal_paths; 1.2: 4.954 / 4.642 / 5.145
setup at slow                                       4.636 ns
The same, hold at fast              >= 0            0.789 / 0.799 /     metal_paths; 1.2: 0.382 / 0.399 / 0.508
                                                    0.594 ns
Cells added / removed / moved /     0 / 0 / 0 / 0   0 / 0 / 0 / 0       release 1.3 run (goals)
resized against the 1.2 top
Base layers, pins, pin order,       kept            kept                release 1.3 run (frozen), metal_layers
outline, placement, clock tree
Masks cut again                     metal and via   10: Metal2 to       metal_layers
                                    only            TopMetal1, Via1 to
                                                    TopVia1
Longest new leg against reach       <= 246 um       239.9 um            metal_assign
Spares used / free                  -               10 / 431            metal_map
Keep-out, 1.3 top's DEF, LEF, GDS   nothing in the  0 cells, 0 shapes   metal_floorplan
                                    corner
Top LEF                             as 1.2          the same file       metal_top_lef
Die area, top                       <= 4,115,300    4,115,223 um2       release 1.3 run (goals)
                                    um2
Trigger latency, 1.3 netlist        <= 48 cycles    35                  metal_netlist_latency, sign-off bench
Readout of one event                3,072 cycles    3,072               release 1.3 run (bench)
Samples per cycle per channel       2               2                   release 1.3 run (bench)
Scan, 1.3 top                       every           15,810 flops on 8   metal_scan_database
                                    functional      chains; 42 spare
                                    flop            flops listed off
Static IR drop, top                 1.5%            0.11%               release 1.3 run (ir)
Power, top (typical)                -               215.12 mW           release 1.3 run (power)
Strict antennas, 1.3 top            0 markers       0                   metal_strict_antenna
==================================  ==============  ==================  ========================================

Status
------

Closed:

* Release 1.2: spare cells planned and reviewed before any script ran
  (``doc/spec.rst``, Spare cells; ``doc/design_review.rst``, R12-1 to
  R12-20), put into the released routed tile and the 1.1 top by scripted
  stages with no released cell moved or resized, signed off on their own
  configurations (``signoff/trg_tile_spare.toml``,
  ``signoff/inari_trg_spare.toml``, logic and clock tree kept against the
  released DEFs, the spare flops as generated exceptions), with the
  project's checks on both levels and a spare map of each
  (``runs/spare_1_2.rst``).
* Release 1.1: HIT_TIME and HIT_CHANNELS specified (``doc/spec.rst``,
  ``doc/interface.rst``), reviewed on the requirements, the plan and the
  change only (``doc/design_review.rst``, R11-1 to R11-24, with the read
  sequence's limits fixed in the interface), patched into copies of the RTL
  and the testbench (12 runs pass, the 1.0 runs among them), and put into
  the released routed top as a functional ECO signed off on its own
  configuration (``signoff/inari_trg_eco.toml``), with the project's checks
  on it (``runs/eco_1_1.rst``).
* Specification (``doc/spec.rst``), interface (``doc/interface.rst``),
  design review (``doc/design_review.rst``) and a bit-exact reference model
  (``model/``) with its tests.
* RTL of every unit at full size, ``SECTIONS = 2`` chosen from the synthesis
  counts (``doc/synthesis.rst``), frozen. The testbench passes all eleven
  runs on the RTL and on both netlists of each level from three random
  starts and from all ones.
* Both levels synthesized, placed, scan-stitched (4 tile chains, 8 top
  chains through the tiles), clock-tree built, routed, repaired on the routed
  layout (``runs/eco.rst``) and streamed to GDS, with DRC, LVS and antennas
  clean.
* Hand-off: ``make handoff`` builds the GDS, abstract LEF, Liberty per
  corner, netlists with and without supplies, slow and fast SPEF, the SDC of
  each mode and the pin tables of both levels, with a checksum manifest.
  The top's LEF leaves the northeast keep-out free and gives the L-shaped
  footprint. ``doc/integration.rst`` is written for the chip team.
* The project's own checks (``doc/verification.rst``): four-state start,
  scan shift through every chain with every sequential cell counted and
  every clock gate open, flat timing across the levels, latency on the
  routed netlists, SRAM paths in one cycle, per-section loop slack, the
  floorplan and keep-out check on the layout, LEF and GDS, the strict
  antenna check, clock insertion and pin tables (``make LEVEL-views``),
  proofs of four mutant survivors and equivalence of every netlist with the
  RTL (``runs/equivalence.rst``). Each was seen to fail on a bad input.
* Every timing exception was read again against the routed design
  (``runs/exceptions.rst``). The SRAM read-data capacitance limit is the
  kit's own 64 fF, which sign-off reads, so no macro-pin entry is listed.

Open and not checked:

* Release 1.3: the router moved 256 released nets beside the new wires, so
  ten masks differ where the new nets alone would need fewer (R13-8). A
  held-wire route of the same fix, beside 1.3 and not released
  (``runs/metal_held.rst``), keeps TopMetal1 and TopVia1 (eight masks, 95
  other released nets moved) and passed a development sign-off. Metal5
  cannot be held for this fix: a net that gains a pin has wiring there, and
  the router takes it out once Metal5 is closed. The
  1.2 base is the one rebuilt in the same run, with no stored geometry
  digest of the released 1.2 (R13-14). No capture patterns exist, so the
  test coverage of the used spares is not counted (R13-10). No spares are
  reserved for the next ``REVISION`` value (R13-18). The bench cases for
  a ``rst_cfg_n`` in the acknowledge cycle of a 0x0009 read and a write to
  0x0009 during a commit, and the four-state check with the request's
  address, direction and data unknown between requests, were added after
  the release run; the release sign-off ran the earlier bench. All 12
  bench runs pass on the 1.3 sources in the simulator and in Verilator,
  which sign-off's bench uses (built at -O0 to save compile time); no
  sign-off has run them yet. Setup
  at ``cfg_rdata[0]`` and ``[1]`` on the snapshot crossing falls from
  +4.95 to +2.81 ns at the slow corner, since their ORs stand 219 um away
  at group g06.
* Reach (R12-4): recomputed with the 5% derate on the delay a fix adds and
  with the receiving pin (5.41 fF), it is 119 um in the tile and 246 um at
  the top. The 1.2 groups, up to 157.4 and 288.9 um from a row point, do
  not meet it and were not moved. The reach still counts Manhattan
  distance for routed length.
* Release 1.2: no spare flop has been used, so the longest clock leg to a
  spare flop is not shown (R12-2, R12-3). The spare flops
  stand further than the reach from some points (187.7 um in the tile,
  307.6 um at the top), since a flop needs 35 free sites in one gap. At the
  top the spares are 3.8% of the cells by count, above the 1 to 3% aim.
  The top's clock insertion runs with the released tile's views (equal LEF,
  timing within 12.4 ps). The spares' effect on test coverage and the
  antenna budget of a fix leg are open questions (R12-10, R12-16). The
  router rewired 92 released nets in the tile and 171 at the top to reach
  the spares' pins.
* Release 1.1: the 32-bit count's wrap is not simulated (about 4.3e9
  cycles), only its carry into bit 16; two hand-made faults of the new logic
  cannot be seen at the ports (``doc/verification.rst``); the reference
  model does not compute the hit registers; the four-state and latency runs
  on the ECO netlist use the 1.0 testbench, which does not read them. Nine
  read-data cones were copied whole after simulation matched them wrongly;
  the others rest on simulation and are proved by the equivalence checks.
  The new registers' clock arrives up to 0.109 ns after the latest released
  register at the slow corner. The review's questions on the use of
  HIT_TIME across chips, the unchanged ID and each read taking its own
  snapshot (R11-5, R11-20, R11-21) are design decisions left as they are.
* Mutant survivors of the 1.1 draw on the patched top are 26 (the feeder's
  ``stage`` never reset, proved equal for 1.0 as top 26) and 32 (as in 1.0),
  and 92 in the control draw.
* Layer density is not met by the block alone. Sign-off's DRC leaves it
  out, and the block carries no fill. The kit's density deck (``make
  density``) finds every metal under its global minimum. The kit's own
  filler, tried on scratch copies (``make fill-trial``,
  ``runs/density_fill.rst``), leaves Metal1 to Metal5 under 35%, and a fill
  that follows the gaps reaches every metal at the top except Metal2
  (34.96%). Fill is left to the chip's fill step, and its timing cost (at
  most 0.16 ns with the fill counted as ground) is within the slack.
* Two mutant survivors are neither killed nor proved: the tile's input
  register ``sample`` that is never reset (10), whose proof was undecided,
  and the top's ``!dropped`` stuck at 1 (32), which no input within the
  specification reaches (``runs/mutants.rst``). The proof of the top's 26
  rests on the checker's reset rounds. The sign-off figure counts neither
  proofs nor reasons.
* The scan simulation shifts the chains and does not capture, and the
  equivalence proofs hold ``scan_en`` low.
* The filled trial copies did not go through the kit's DRC, and the fill's
  timing cost was taken with the router's extraction, not sign-off's.
* The top's own logic synthesizes to a third of the plan's estimate of
  18,000 cells. Nothing was added to reach it.
* The sign-off limits were compared with the requirements, and no item
  misstates them.

README of the main line at release 1.3
======================================

The README's sections as they stood at ``59b98a4``, the last commit with
release 1.3 current, with the targets of the main-line run
(``runs/main_1_3.rst``).

Release 1.3
-----------

Release 1.3 (tag ``v1.3``) is the current release. It adds the read-only
``REVISION`` register at 0x0009 (0x00000103, ``MAJOR`` 1 and ``MINOR`` 3),
made in metal and vias only on ten spare cells of the routed 1.2 top
(``doc/spec.rst``, Metal-only fix; ``runs/metal_1_3.rst``). Release 1.1
added ``HIT_TIME`` and ``HIT_CHANNELS`` as a functional ECO on the routed
1.0 top, and release 1.2 added spare cells to both levels. The pins, the
outline, the keep-out and the supplies are those of 1.0. The hand-off views
and their checksums are in ``doc/integration.rst``.

``rtl/`` and ``tb/`` hold release 1.3's sources, with both ECO patches merged;
``eco/`` keeps the patches as the record of the two ECOs. Each released
build reads sources that make derives from ``rtl/`` and ``tb/`` by taking
the patches out again (``doc/spec.rst``, introduction), and ``make signoff``
rebuilds all six released layouts (tile and top of 1.0, top of 1.1, tile and
top of 1.2, top of 1.3), signs each off, and compares every GDS layer by
layer and every netlist with the digests of the release 1.3 run
(``digests/``). The testbench takes the ``REVISION`` value that a build must
return from ``+revision`` (``+revision=00000103``).

Each release has its run record, which also keeps the README sections of its
time: ``runs/release_1_0.rst``, ``runs/release_1_1.rst``,
``runs/release_1_2.rst`` and ``runs/release_1_3.rst``. ``runs/README.rst``
lists every run.

Targets
-------

Figures are from the main-line run (``runs/main_1_3.rst``): ``make
signoff SIGNOFF_ARGS=--record`` as one command from a clean checkout of
``c889329`` with an empty build folder, and project checks from its check
list. Every figure equals that of the release 1.3 run of ``ac665a8``.
Timing is sign-off's, setup at the slow corner and hold at the fast corner
in the functional mode.

==================================  ==============  ==================  ========================================
Target                              Required        Measured            Run
==================================  ==============  ==================  ========================================
Sign-off, 1.0 tile / 1.0 top /      SIGNOFF PASS    PASS x 6 (28, 30,   main-line run, ``c889329``
1.1 top / 1.2 tile / 1.2 top /                      31, 29, 31, 31
1.3 top                                             checks)
Rebuilt GDS and netlists against    equal           6 of 6 GDS on       digest steps
the release 1.3 run's digests                       every layer, 10 of
                                                    10 netlists
Derived sources against the         byte-equal      72 of 72 files      source_check
release 1.3 run's
Bench runs on the merged sources    every run       12 of 12            bench_simulator; 1.3 sign-off (bench,
                                    passes                              Verilator)
1.3 top setup / hold                >= 0            +0.229 / +0.072 ns  main-line run (slack); 1.2: +0.229 /
                                                                        +0.057
Flat setup / hold, 1.3 top and      >= 0            +0.171 / +0.083 ns  metal_flat_timing
1.2 tiles
``cfg_rdata[0]``, ``[1]``, ``[8]``  >= 0            2.813 / 2.933 /     metal_paths; 1.2: 4.954 / 4.642 / 5.145
setup at slow                                       4.636 ns
The same, hold at fast              >= 0            0.789 / 0.799 /     metal_paths; 1.2: 0.382 / 0.399 / 0.508
                                                    0.594 ns
Cells added / removed / moved /     0 / 0 / 0 / 0   0 / 0 / 0 / 0       main-line run (goals)
resized against the 1.2 top
Base layers, pins, pin order,       kept            kept                main-line run (frozen), metal_layers
outline, placement, clock tree
Masks cut again                     metal and via   10: Metal2 to       metal_layers
                                    only            TopMetal1, Via1 to
                                                    TopVia1
Longest new leg against reach       <= 246 um       239.9 um            metal_assign
Spares used / free                  -               10 / 431            metal_map
Keep-out, 1.3 top's DEF, LEF, GDS   nothing in the  0 cells, 0 shapes   metal_floorplan
                                    corner
Top LEF                             as 1.2          the same file       metal_top_lef
Die area, top                       <= 4,115,300    4,115,223 um2       main-line run (goals)
                                    um2
Trigger latency, 1.3 netlist        <= 48 cycles    35                  metal_netlist_latency (merged bench),
                                                                        sign-off bench
Readout of one event                3,072 cycles    3,072               main-line run (bench)
Samples per cycle per channel       2               2                   main-line run (bench)
Scan, 1.3 top                       every           15,810 flops on 8   metal_scan_database
                                    functional      chains; 42 spare
                                    flop            flops listed off
Static IR drop, top                 1.5%            0.11%               main-line run (ir)
Power, top (typical)                -               215.12 mW           main-line run (power)
Strict antennas, 1.3 top            0 markers       0                   metal_strict_antenna
==================================  ==============  ==================  ========================================

Status
------

Closed:

* Releases 1.0 to 1.3, each signed off on its own configuration with the
  project's checks (``runs/release_1_3.rst`` for the detail of each).
* Sources merged at 1.3, with the released builds' sources derived from them
  and byte-equal to those of the release 1.3 run (``make source-check``).
* Every released GDS and netlist has a digest from the release 1.3 run
  (R13-14), and ``make signoff`` compares each rebuild with it.
* Clock survey at 6.0 ns on the merged sources, a measurement for the next
  implementation (``runs/clock_survey.rst``).
* The main-line run of ``c889329``: SIGNOFF PASS on all six, 95 of 95
  steps, every rebuilt GDS and netlist equal to its digest
  (``runs/main_1_3.rst``).

Open and not checked:

* No whole CI dry run has run on the final commit; the new CI steps ran
  alone (``runs/main_1_3.rst``).
* Release 1.3 cuts ten masks where the new nets alone would need fewer; the
  held-wire route of the same fix keeps TopMetal1 and TopVia1 but is not
  released (R13-8, ``runs/metal_held.rst``).
* No capture patterns exist, so the test coverage of the used spares is not
  counted (R13-10). No spares are reserved for the next ``REVISION`` value
  (R13-18).
* The 1.2 groups stand up to 157.4 um (tile) and 288.9 um (top) from a row
  point, beyond the recomputed reach of 119 and 246 um (R12-4). No spare
  flop has been used, so its clock leg is not shown (R12-2, R12-3). The
  spares' effect on test coverage and the antenna budget of a fix leg are
  open (R12-10, R12-16).
* Mutant survivors: the tile's 10 (undecided proof), and in the 1.1 draw
  26 and 32, and 92 in the control draw (``runs/mutants.rst``).
* The scan simulation shifts the chains and does not capture.
* Layer density is left to the chip's fill step (``runs/density_fill.rst``).
* Design questions left as they are: each read takes its own snapshot
  (R11-5), the use of ``HIT_TIME`` across chips (R11-20), the release not
  visible in ``ID`` (R11-21).
* The sign-off limits were compared with the requirements, and no item
  misstates them.
