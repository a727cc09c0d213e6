===========================
Inari-TRG chip integration
===========================

The top level ``inari_trg`` is handed to the chip as one hardened block of
2,566 x 1,603.75 um on IHP SG13G2, with a 200 x 200 um keep-out at its
northeast corner for the chip's process and temperature monitor. It routes on
Metal1 to TopMetal1 and leaves TopMetal2 to the chip. Inside it, the channel
tile ``trg_tile`` is hardened once and placed four times. This note gives
what the chip team needs to place, power, clock, time and test the block.
Figures name the run that made them. Unless said otherwise that is
sign-off 3 of ``f8e9b54`` (``runs/signoff_release.rst``) or the records in
``runs/`` named beside them.

Release 1.4
===========

Release 1.4 makes a core reset withdraw a status read's acknowledge, and
``REVISION`` reads 0x00000104 (``doc/spec.rst``, Resets;
``runs/release_1_4.rst``). It is a functional ECO on the routed 1.3 top: four
registers and three gates are added with their ties and the repair's
buffers (33 cells), two 1.3 spare gates are rewired, and no cell of 1.3
moves or changes size. The tile is that of 1.2.

====================  ========================================  ====================================
Item                  In release 1.4                            Run
====================  ========================================  ====================================
Placement             every 1.3 cell in place, 33 added         sign-off ``frozen`` (placement),
                                                                ``goals``
Masks made again      18: Activ, GatPoly, Cont, pSD, NWell,     ``fix_layers``
                      Metal1 to TopMetal1, Via1 to TopVia1      (``inari_trg_gds_layers.csv``)
Masks unchanged       TopMetal2, TopVia2 and the other base     ``fix_layers``
                      layers
Function, registers   as 1.3; a core reset withdraws a status   sign-off equiv, rtl, bench, gatesim;
                      read's ``cfg_ack``; ``REVISION``          ``fix_equivalence``
                      0x00000104
Pins, pin order       equal to 1.0                              ``fix_pin_table``, sign-off
                                                                ``frozen``
Outline, keep-out     equal to 1.0; the keep-out is free in     sign-off ``frozen`` (outline),
                      the LEF and the GDS                       ``fix_floorplan``
Supplies              same straps and pins                      sign-off ``grid``, ``ir``
Top LEF               pins and shapes as 1.3; the antenna       LEF compared with the 1.3 build's
                      figures of six pins differ (``clk_cfg``,
                      ``clk_core``, ``scan_en``,
                      ``scan_in[1]``, ``scan_in[3]``,
                      ``test_mode``), whose nets were
                      routed again
Top timing views      rebuilt; ``cfg_ack`` leaves ``clk_cfg``   ``make inari_trg_fix-abstract``
                      through the new gate, 1.873 ns at slow
                      (first table entry; 1.664 ns in 1.3),
                      within the 16 ns budget
``cfg_ack`` on a      falls asynchronously within 6.370 ns      ``fix_fall``
core reset            (slow) or 2.415 ns (fast) of the          (``inari_trg_fall.rpt``)
                      assertion of ``rst_core_n`` when it
                      answers a status read
Scan chains           the four new flops on a ``clk_cfg``       ``fix_scan_database``,
                      chain, 15,814 flops; 42 spare flops on    ``fix_scan_shift``
                      no chain
Spares                10 used, 431 free, as 1.3                 ``inari_trg_spare_map.csv``
====================  ========================================  ====================================

A master that samples ``cfg_ack`` within the fall delay after the assertion
of ``rst_core_n`` can see it either way or metastable (interface
description, Resets at the ports). ``cfg_rdata`` is not gated and keeps a
withdrawn value until the next ``clk_cfg`` edge.

The views of ``make handoff`` on the release 1.4 build (manifest of
``c2177ee``, clean working tree, release 1.4; SHA-256 shortened to 16
digits). The tile's views equal those of the 1.3 hand-off but for the GDS,
which differs in its date records, and the pin files, which name the commit
in their header:

=============================  ==================  ============
File                           SHA-256                    Bytes
=============================  ==================  ============
``trg_tile.gds``               38736234effbe740      40,910,440
``trg_tile.lef``               1c0fba4487562420          46,491
``trg_tile.v``                 77d26cf2e125b8d9       8,005,463
``trg_tile_fast.lib``          f4680d1cba7f34bc         335,858
``trg_tile_fast.spef``         6dbf5d8c14ef93ec      43,432,205
``trg_tile_func.sdc``          a6caadd59bed1efa          32,430
``trg_tile_pins.csv``          027f281344247ad4           6,989
``trg_tile_pins.rst``          cbfcf5695ab69611          10,725
``trg_tile_pins.tcl``          ec66b1ad6ae28876          11,427
``trg_tile_power.v``           7ccc978ea41a646f       9,580,163
``trg_tile_shift.sdc``         157e0f35bce69a39          32,522
``trg_tile_slow.lib``          6ce6382925deefc6         336,190
``trg_tile_slow.spef``         9f998e7e57a37079      43,432,205
``trg_tile_spare_map.csv``     ade08cadfb5b8e65          35,101
``trg_tile_typ.lib``           d032bb26bfeda0ad         336,200
``inari_trg.gds``              2beb2e815ce6efed      65,650,844
``inari_trg.lef``              50f414ba44081945         118,983
``inari_trg.v``                36e195369237aacb       2,563,837
``inari_trg_fall.rpt``         0cb5d7d10864a6a6           2,727
``inari_trg_fast.lib``         52dcb8061a59ccd5         788,721
``inari_trg_fast.spef``        a7e55a9241d23c9f      29,720,416
``inari_trg_func.sdc``         7ff44457575ae35f         163,175
``inari_trg_gds_layers.csv``   09a39368de048b66           2,190
``inari_trg_pins.csv``         fc8bb73619582c3c          17,920
``inari_trg_pins.rst``         b6a9806654fcaf23          26,733
``inari_trg_pins.tcl``         5d6c74abd748ebe1          29,217
``inari_trg_power.v``          79024f2e115bdfc7       3,470,429
``inari_trg_shift.sdc``        71181767e9498526         164,236
``inari_trg_slow.lib``         e5ddc36cd047bbd5         776,026
``inari_trg_slow.spef``        f320aa147543c63a      29,720,416
``inari_trg_spare_map.csv``    fcc7d7d91fc2ae17          33,774
``inari_trg_typ.lib``          a4e4f8bc39891db0         791,570
=============================  ==================  ============

Release 1.3
===========

Release 1.3 adds the read-only ``REVISION`` register (0x0009, value
0x00000103) to the top, made in metal and vias on ten spare cells of the
1.2 top (``doc/spec.rst``, Revision and Metal-only fix;
``runs/metal_1_3.rst``). Every cell, fill included, keeps its master and
place, so the chip is built on the 1.2 base layers and only the metal and
via masks below are made again. The tile is that of 1.2.

====================  ========================================  ====================================
Item                  In release 1.3                            Run
====================  ========================================  ====================================
Base layers           as 1.2, every cell and filler in place    sign-off ``frozen`` (base_layers,
                                                                placement), ``metal_layers``
Masks made again      Metal2, Metal3, Metal4, Metal5,           ``metal_layers``
                      TopMetal1, Via1, Via2, Via3, Via4,        (``inari_trg_gds_layers.csv``)
                      TopVia1
Masks unchanged       Metal1, TopMetal2, TopVia2 and every      ``metal_layers``
                      base layer
Function, registers   as 1.2 plus ``REVISION``                  sign-off equiv, rtl, bench, gatesim
Pins, pin order       equal to 1.0                              ``metal_pin_table``, sign-off
                                                                ``frozen``
Outline, keep-out     equal to 1.0; the keep-out is free in     sign-off ``frozen`` (outline),
                      the LEF and the GDS                       ``metal_floorplan``
Supplies              same straps and pins                      sign-off ``grid``, ``ir``
Top LEF               the same file as 1.2's                    ``metal_top_lef``
Top timing views      rebuilt; ``clk_cfg`` minimum period       ``make inari_trg_metal-abstract``
                      9.18 ns at slow (7.42 ns in 1.2), within
                      the 40 ns period
Top GDS, netlists,    rebuilt                                   ``make handoff`` manifest
SPEF
Tile views            those of 1.2                              ``make handoff`` manifest
Scan chains           unchanged; 42 spare flops on no chain     ``metal_scan_database``
Clock tree            unchanged; no spare flop is clocked       sign-off ``frozen`` (clock_tree)
====================  ========================================  ====================================

Software reads ``REVISION`` to tell the release (interface description,
Register map). Releases 1.0 to 1.2 read 0 there.

The views of ``make handoff`` on the release 1.3 build (manifest of
``ac665a8``, clean working tree, release 1.3; SHA-256 shortened to 16
digits):

=============================  ==================  ============
File                           SHA-256                    Bytes
=============================  ==================  ============
``trg_tile.gds``               d9138202298c61fc      40,910,440
``trg_tile.lef``               1c0fba4487562420          46,491
``trg_tile.v``                 77d26cf2e125b8d9       8,005,463
``trg_tile_fast.lib``          f4680d1cba7f34bc         335,858
``trg_tile_fast.spef``         6dbf5d8c14ef93ec      43,432,205
``trg_tile_func.sdc``          a6caadd59bed1efa          32,430
``trg_tile_pins.csv``          e1ffd0b6a23f9444           6,989
``trg_tile_pins.rst``          3fd66a44a320ec8f          10,725
``trg_tile_pins.tcl``          b4e74da3f7341283          11,427
``trg_tile_power.v``           7ccc978ea41a646f       9,580,163
``trg_tile_shift.sdc``         157e0f35bce69a39          32,522
``trg_tile_slow.lib``          6ce6382925deefc6         336,190
``trg_tile_slow.spef``         9f998e7e57a37079      43,432,205
``trg_tile_spare_map.csv``     ade08cadfb5b8e65          35,101
``trg_tile_typ.lib``           d032bb26bfeda0ad         336,200
``inari_trg.gds``              72f0646154c7b3c8      65,457,760
``inari_trg.lef``              230318b24645fc69         118,805
``inari_trg.v``                b81c2b246fe223e9       2,561,553
``inari_trg_fast.lib``         28e6e08389579dc1         787,552
``inari_trg_fast.spef``        98abe3811808b4f0      29,506,114
``inari_trg_func.sdc``         468ebe4ed23bb4ff         162,825
``inari_trg_gds_layers.csv``   2176626a812aa8f4           2,119
``inari_trg_pins.csv``         ccaa404a558697f6          17,922
``inari_trg_pins.rst``         adcebf9bd2f6f31d          26,735
``inari_trg_pins.tcl``         78846298995f64af          29,219
``inari_trg_power.v``          6ed2bfa220e01153       3,467,875
``inari_trg_shift.sdc``        dd4022ad667562a1         163,885
``inari_trg_slow.lib``         77c6e8a5089dd126         774,934
``inari_trg_slow.spef``        26de72d78cefc8da      29,506,114
``inari_trg_spare_map.csv``    fcc7d7d91fc2ae17          33,774
``inari_trg_typ.lib``          7adf07c66cc5bc50         790,035
=============================  ==================  ============

Against the release 1.2 hand-off: the top's LEF and both SDCs are the same
files. The tile's netlists, parasitics, timing views, LEF and SDCs are the
same files as in 1.2; its GDS differs only in the 69 date records (equal
once they are masked, a byte comparison made for this record), and each
pin file only in the commit named in its header. The top's GDS, netlists,
parasitics and timing views are rebuilt. New: the changed-layer list
``inari_trg_gds_layers.csv``; both spare maps gain the used/free column.

Release 1.2
===========

Release 1.2 adds groups of spare cells to both levels, so that a later
logic fix can be made in metal only (``doc/spec.rst``, Spare cells). The
function does not change. The groups were put into the released routed
databases, the 1.0 tile and the 1.1 top, on sites that fill had taken, with
no released cell moved or resized (``runs/spare_1_2.rst``). For the chip the
block is the same in every respect but its base layers, contents and
leakage:

====================  ========================================  ====================================
Item                  In release 1.2                            Run
====================  ========================================  ====================================
Function, registers   as 1.1                                    sign-off equiv, rtl; ``spare_``
                                                                equivalence
Pins                  equal to 1.0 at both levels, position,    ``spare_pin_table_`` steps, sign-off
                      layer and size                            ``frozen`` (pins, pin order)
Outline, keep-out     equal to 1.0; the keep-out is free in     sign-off ``frozen`` (outline),
                      the LEF and the GDS                       ``spare_floorplan_inari_trg``
Supplies              same straps and pins                      sign-off ``grid``, ``ir``
Tile LEF              the same file as 1.0's                    ``spare_tile_lef``
Tile timing views     rebuilt; at most 12.4 ps from 1.0's       ``spare_tile_lib_`` steps
Top's views           all rebuilt from the 1.2 database         ``make handoff`` manifest
GDS, netlists, SPEF   rebuilt at both levels, spares and tie    ``make handoff`` manifest
                      nets added
Leakage               14.7 nW a group at the slow corner;       kit Liberty; sign-off ``power``
                      0.32 uW a tile, 0.31 uW at the top;       (release 1.2 run)
                      at typical, sign-off reads 6.1 to 6.2 uW
                      a tile and 4.46 to 4.53 uW at the top
Scan chains           unchanged; spare flops on no chain        ``spare_scan_database_`` steps
====================  ========================================  ====================================

The views of ``make handoff`` in the release 1.2 run (manifest of
``5f70758``, SHA-256 shortened to 16 digits):

===========================  ==================  ============
File                         SHA-256                    Bytes
===========================  ==================  ============
``trg_tile.gds``             4c11f42339fb6edf      40,910,440
``trg_tile.lef``             1c0fba4487562420          46,491
``trg_tile.v``               77d26cf2e125b8d9       8,005,463
``trg_tile_fast.lib``        f4680d1cba7f34bc         335,858
``trg_tile_fast.spef``       6dbf5d8c14ef93ec      43,432,205
``trg_tile_func.sdc``        a6caadd59bed1efa          32,430
``trg_tile_pins.csv``        ad824bac03b16e42           6,989
``trg_tile_pins.rst``        30018981d2dd1ebb          10,725
``trg_tile_pins.tcl``        77c16a3ded251fef          11,427
``trg_tile_power.v``         7ccc978ea41a646f       9,580,163
``trg_tile_shift.sdc``       157e0f35bce69a39          32,522
``trg_tile_slow.lib``        6ce6382925deefc6         336,190
``trg_tile_slow.spef``       9f998e7e57a37079      43,432,205
``trg_tile_spare_map.csv``   3c33d86a5cd8eb3e          32,785
``trg_tile_typ.lib``         d032bb26bfeda0ad         336,200
``inari_trg.gds``            6fdd382654ee4bac      65,374,138
``inari_trg.lef``            230318b24645fc69         118,805
``inari_trg.v``              65f14deeffe66e44       2,561,132
``inari_trg_fast.lib``       f9dc9678602b0032         787,648
``inari_trg_fast.spef``      9e0e6a60eb767220      29,400,904
``inari_trg_func.sdc``       468ebe4ed23bb4ff         162,825
``inari_trg_pins.csv``       38e50eb1b785112e          17,922
``inari_trg_pins.rst``       2bee10cf752437bc          26,735
``inari_trg_pins.tcl``       3f15baf887299fd9          29,219
``inari_trg_power.v``        4dfff5e7f4f4c128       3,467,454
``inari_trg_shift.sdc``      dd4022ad667562a1         163,885
``inari_trg_slow.lib``       01b8a090135e8652         774,709
``inari_trg_slow.spef``      df78ea84da7ee451      29,400,904
``inari_trg_spare_map.csv``  ca8831ccb517091a          31,563
``inari_trg_typ.lib``        a87662eba82988ea         790,068
===========================  ==================  ============

The top's LEF and both SDCs have the same checksums as in 1.1, and the
tile's LEF is the same file as in 1.0. Every other view is rebuilt.

The timing views carry no leakage figure, as in 1.0. The spares' leakage is
the kit's state-averaged figure of their cells: 22 groups in each tile and
21 at the top, 109 groups in the block, 1.6 uW at the slow corner and
0.39 uW at the typical corner.

Using a spare
-------------

Each level's spare map (``LEVEL_spare_map.csv`` in the hand-off) lists every
group with its centre and every cell with its place. A spare is named
``spare_<level>_g<NN>_<kind>_<k>`` and is free while all its inputs are on
its group's tie nets (``spare_<level>_g<NN>_lo_<k>``, ``_hi_0``). A fix
takes the nearest free cell of the kind it needs, moves the cell's inputs
from the tie nets to its own nets and wires its output, in metal and vias
only. The groups lie within 160 um of every row point in a tile and 290 um
at the top. With the sign-off derate on the added delay and the receiving
pin counted, two legs of wire and the spare's own delay cost under the
slack of nine paths in ten at the slow corner only within 119 um in a tile
and 246 um at the top (``doc/spec.rst``, Reach), so a fix that uses a
farther spare must be timed on its own. A spare flop
has no clock and stands on no chain: a fix that uses one wires ``CLK`` to a
leaf of its clock, ``RESET_B`` to its domain's synchronized reset, checks
hold and the new register's clock insertion, and stitches it into a chain
or lists it as unscanned. A fix inside the tile lands in all four tiles.
Release 1.3 used ten spares of groups g06 and g13 at the top; the spare
map of the 1.3 hand-off marks them used.

Release 1.1
===========

Release 1.1 adds two read-only registers to the top, ``HIT_TIME`` (0x0007)
and ``HIT_CHANNELS`` (0x0008), read through the status snapshot like
``EVENTS`` (``doc/interface.rst``, Register map). In release 1.0 both
addresses are unmapped and read 0. The change went into the released routed
top as a functional ECO (``runs/eco_1_1.rst``), so the block is the same for
the chip in every respect but its contents and timing:

====================  ========================================  ====================================
Item                  In release 1.1                            Run
====================  ========================================  ====================================
Register map          0x0007 and 0x0008 added, ID unchanged     bench ``hit_time``, ``registers``
Pins                  equal to 1.0, position, layer and size    ``eco_pin_table`` (pin tables
                                                                compared), sign-off ``frozen``
                                                                (pins, pin order)
Outline, keep-out     equal to 1.0; the keep-out is free in     sign-off ``frozen`` (outline),
                      the LEF and the GDS                       ``eco_floorplan``
Supplies              same straps and pins; drop 0.11%          sign-off ``grid``, ``ir``
Tiles                 unchanged, the 1.0 views                  ``make handoff`` manifest
Top's views           all rebuilt from the ECO's database       ``make handoff`` manifest
Timing, setup / hold  +0.231 / +0.057 ns                        release 1.1 run (slack)
                      (1.0: +0.206 / +0.081 ns)
Clock insertion       new registers within 0.11 ns of the       ``eco_clock``
                      released registers' range
Scan chains           chains 6 and 7 grow to 2,036 and 1,998    ``eco_scan_shift``
                      flops; ports and modes unchanged
====================  ========================================  ====================================

The top's views of ``make handoff`` in the release 1.1 run (manifest of
``6df56c5``, SHA-256 shortened to 16 digits):

===========================  ==================  ============
File                         SHA-256             Bytes
===========================  ==================  ============
``inari_trg.gds``            628cdd6abc87731b      64,851,424
``inari_trg.lef``            230318b24645fc69         118,805
``inari_trg.v``              175ec70f2dd6d1b1       2,530,089
``inari_trg_fast.lib``       ed48e23f815fc757         787,526
``inari_trg_fast.spef``      e26a1daaaf49ac94      28,999,400
``inari_trg_func.sdc``       468ebe4ed23bb4ff         162,825
``inari_trg_pins.csv``       066127187d38fc6f          17,920
``inari_trg_pins.rst``       c231236e652c5eec          26,733
``inari_trg_pins.tcl``       0b783db569d3b550          29,217
``inari_trg_power.v``        534203c22faea141       3,433,237
``inari_trg_shift.sdc``      dd4022ad667562a1         163,885
``inari_trg_slow.lib``       a677eecd3d13a4a6         774,565
``inari_trg_slow.spef``      7cf0307344ae0baa      28,999,400
``inari_trg_typ.lib``        aa55cd1196a4a042         790,328
===========================  ==================  ============

The tile's views are those of release 1.0: its LEF, Liberty, netlists,
SPEF and SDC have the same checksums as in the 1.0 manifest, and its GDS
and pin files differ only in the GDS's date records and the pin files'
header line, which names the commit.

Views
=====

``make handoff`` builds every view of both levels from the committed
sources into ``build/handoff/LEVEL/`` and writes ``build/handoff/MANIFEST.txt``
with each file's SHA-256, size and the commit it was built from. Nothing of
it is committed. The timing views are written one corner per session,
because with several corners loaded the fast view would take the slow
corner's clock-to-output and hide hold misses at the chip level. In the
release 1.3 hand-off the tile's clock-to-output of ``trig_local`` at the
smallest load and slew reads 2.052, 1.232 and 0.771 ns in the slow, typical
and fast views, so each view carries its own corner's delay.

==========================================  ===============================================
File (``LEVEL`` is ``inari_trg`` or         Contents
``trg_tile``)
==========================================  ===============================================
``LEVEL.gds``                               routed layout; the top's has the tiles' and
                                            SRAMs' GDS merged in
``LEVEL.lef``                               abstract: outline, pins, obstructions; the
                                            top's with the L-shaped footprint (Keep-out)
``LEVEL_slow.lib``, ``_typ.lib``,           timing models at 1.08 V 125 C, 1.20 V 25 C
``_fast.lib``                               and 1.32 V -40 C
``LEVEL.v``, ``LEVEL_power.v``              routed netlist, without and with supply pins
``LEVEL_slow.spef``, ``LEVEL_fast.spef``    extracted parasitics at the slow and fast
                                            corners (1.12 and 0.88 times the kit's
                                            nominal capacitance)
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``     constraints of each mode as written out by
                                            the router, port budgets with their
                                            reference pins, without port drivers
``LEVEL_pins.csv``, ``.rst``, ``.tcl``      pin table and one ``place_pin`` command per
                                            signal pin (Pins)
==========================================  ===============================================

The source constraints are ``constraints/LEVEL/func.sdc`` (normal operation)
and ``shift.sdc`` (scan shift). The timing models leave out the block's path
exceptions that have a ``-through`` or ``-to`` list, which makes them tighter
than the block, never looser. The reset ports ``rst_core_n`` and
``rst_cfg_n`` are timed by ``set_max_delay`` alone and have no port budget.

Supplies
========

``VDD`` and ``VSS`` are the top's TopMetal1 straps, 5 um wide at a 75.6 um
pitch over the whole outline, which the chip's grid joins from TopMetal2.
The straps stop short of the keep-out. The tiles are fed only through these
straps, which land on the tiles' Metal5 straps every 37.8 um. The static drop
budget of 2.5% per rail is shared between the levels:

==========  ==========  =============  ==================
Level       Budget      Drop           Run
==========  ==========  =============  ==================
trg_tile    1.0%        0.11%          sign-off 3 (ir)
inari_trg   1.5%        0.11%          sign-off 3 (ir)
==========  ==========  =============  ==================

Sign-off feeds the top's grid along its TopMetal1 straps. The chip's own
drop from its bumps to these straps comes on top and must stay within what
the bond wires leave.

Pins
====

Every signal pin is a 0.20 x 0.72 um rectangle on the die edge. The
commands in ``inari_trg_pins.tcl`` place them for the chip floorplan, in the
block's own coordinates and orientation R0. Applied to a floorplan without
pins, they reproduce every pin of the routed top (``runs/pins.rst``).

=========================================  =====  ======  ====  ==================  ======  ==============================
Interface                                  Edge   Layer   Pins  Stretch (um)        Pitch   Budget at the block (slow)
=========================================  =====  ======  ====  ==================  ======  ==============================
Samples (``smp_data``)                     west   Metal3  96    y 13.44 to 372.54   3.78    input delay 2.7 ns
Readout (``rd_data``, ``rd_valid``,        east   Metal3  34    y 355.32 to 583.80  6.72    output delay 3.3 ns
``rd_first``)
Readout (``rd_ready``)                     east   Metal3  1                                 input delay 3.0 ns
Trigger (``trig_out``)                     east   Metal3  1     y 590.52                    output delay 3.3 ns
Register port (``cfg_*``)                  south  Metal2  83    x 2476.32 to        0.96    16 ns each way (40% of 40 ns)
                                                                2555.04
Clocks and resets                          south  Metal2  4     x 2472.48 to        0.96    resets: max delay 6.667 ns
                                                                2475.36                     (core), 20 ns (cfg)
Test and scan                              south  Metal2  18    x 2455.20 to        0.96    2.667 ns (40% of 6.667 ns);
                                                                2471.52                     16 ns in shift
=========================================  =====  ======  ====  ==================  ======  ==============================

An input delay is the time after the reference clock edge at which the chip
delivers the signal at the pin, and an output delay the time before the next
edge at which the chip needs it. Both count from the mean clock arrival at
the top's own registers (Clocks). The tile's 94 pins lie on its south edge on
Metal4 at a 4.80 um pitch (``trg_tile_pins.tcl``).

Clocks
======

``clk_core`` (150 MHz) and ``clk_cfg`` (25 MHz) are asynchronous in normal
operation and enter on the south edge. The chip's tree must balance to the
insertion below, measured from each clock pin on the routed top in the
functional constraints, one corner per session (``runs/clock_latency.rst``,
on the layouts of sign-off 3). Figures are late arrivals in ns.

=========  ===============================  ==========================  ==========================
Clock      Clock pins                       Slow, mean (min to max)     Fast, mean (min to max)
=========  ===============================  ==========================  ==========================
clk_core   top registers (2,366)            2.457 (2.337 to 2.592)      0.963 (0.924 to 1.002)
clk_core   SRAM ``A_CLK`` (8)               1.188 (1.021 to 1.348)      0.461 (0.401 to 0.515)
clk_core   tile ``clk_core`` pins (4)       0.815 (0.789 to 0.841)      0.320 (0.301 to 0.333)
clk_core   tile registers (12,976)          1.940 (1.791 to 2.339)      0.775 (0.708 to 0.928)
clk_cfg    registers (359)                  1.133 (0.924 to 1.355)      0.422 (0.350 to 0.492)
=========  ===============================  ==========================  ==========================

The SRAMs are clocked about 1 ns ahead of the registers on purpose, since
their read path binds. Most of the 2.46 ns of ``clk_core`` is the tiles'
own tree: the top's trunk reaches the tile pins after 0.82 ns, and the
tile's tree adds 1.13 ns to its mean register and 0.40 ns more to its latest
one, which the top's registers are balanced to. Balancing to the tile's mean
register instead would save about 0.4 ns of insertion and cost as much of
the boundary margins, so the tree is left as it is.

The timing views carry the insertion. They give no latency attribute. Their
clock-to-output, setup and hold arcs count from the clock pin and include
the tree, and each clock pin has ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (``clk_core`` 0.85 and 2.35 ns at the slow
corner at zero slew). The views' clock-to-output is up to 0.06 ns earlier
than the routed block's. With ideal clocks, a timer puts the block's clock
pin at minus the tree path.

Keep-out
========

The corner x 2,366 to 2,566 um, y 1,403.75 to 1,603.75 um is the chip's.
The block has no cell, no shape on Metal1 to Metal5 or TopMetal1 and no via
there, and no pin on its edges. The top's LEF obstructs every layer it uses
over the outline less the corner and describes the L-shaped footprint as an
``OVERLAP`` polygon, so the chip may place the monitor in the corner and
route to it on any layer, TopMetal2 included. The floorplan check
(``make check-floorplan``) reads the top's placed database, its LEF and its
merged GDS and fails on any cell or shape in the corner. It was seen to fail
on a bloated LEF, on a GDS with one Metal3 wire and on one with a cell there
(``tests/cases/floorplan_bad_*``). The row-end filler cells beside the
corner are left out, since the kit's cells draw their NWell 0.24 um past
their outline. The monitor must keep the kit's well and metal spacing to the
block's shapes along the corner's edges.

Test and scan
=============

The top has eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, each
through two tile chains and a segment of top flops, 1,961 to 1,963 flops
long, with lockup latches where a chain changes clock. Every flip-flop of
both levels is a scan flop, and every clock gate passes the clock while
``scan_en`` is high (``runs/scan.rst``). ``scan_en`` and ``test_mode`` are
held high while the chains shift, at 25 MHz on both clocks from the tester
clock. In ``test_mode`` the reset synchronizers are bypassed, so the reset
pins clear the flops directly.

Resets
======

``rst_core_n`` and ``rst_cfg_n`` are asserted asynchronously and released
through two-flop synchronizers in their own domains (and in each tile for
``rst_core_n``). Each must be held low for at least four cycles of its own
clock: 26.7 ns for ``rst_core_n`` and 160 ns for ``rst_cfg_n``. A reset of
one domain alone is allowed. The specification (Resets) derives the lengths,
and the interface description (Resets at the ports) gives what each reset
does to the other side. SRAM contents are not reset.

Fill
====

The block is delivered without metal fill, and the chip's fill step fills
its area. Sign-off's DRC leaves the density rules out, and extraction and
sign-off timing were done without fill.

The kit's filler, run on a copy of the top's GDS, brings TopMetal1 to 35.9%
and TopMetal2 to 47.1%, but Metal1 to Metal5 only to 17.7 to 32.3% against
the kit's 35%, and every 800 x 800 um window over the block stays under the
kit's local 25% on Metal2 (``runs/density_fill.rst``). The room is there. A
fill that gives each gap between routed tracks its own origin, within the
kit's fill rules (1 to 5 um wide, 0.42 um to metal and to other fill),
reaches 44.5, 35.0, 38.6, 48.5 and 58.9% on Metal1 to Metal5 and passes
every window. So the chip's fill should follow the gaps rather than the
kit's fixed grid. Metal2 stays the short layer (29.5% over the tiles'
sections, where it carries the cells' pin access), and the chip must take
about one point of global Metal2 from the area around the block. The fill
must stay out of the SRAMs, which are dense on their own, and out of the
monitor's keep-out, and Metal5 fill over the tiles should be thinned, since
the denser fill takes it to about 61% there.

With the fill counted as ground, which bounds its coupling from above, the
kit's fill takes at most 0.100 ns of the tile's setup slack and the denser
fill 0.156 ns at the tile and 0.061 ns at the top. Sign-off's setup slack
without fill is +0.223 ns (tile) and +0.206 ns (top), so the slack covers
the fill. The slow corner's 1.12 times nominal capacitance is the kit's
corner and is not counted toward fill. Hold moves by less than 0.01 ns.

What is not checked
===================

* The filled copies of the trial did not go through the kit's DRC, and the
  fill's effect was timed with the router's extraction, not sign-off's
  (``runs/density_fill.rst``).
* The scan simulation shifts the chains and does not capture, and the
  equivalence proofs hold ``scan_en`` low.
* The chip's own drop from its bumps to the top's straps, and the chip's
  clock tree to the two clock pins.
