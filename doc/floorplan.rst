=====================
Inari-TRG floorplan
=====================

Inari-TRG is laid out in two levels. The channel tile ``trg_tile`` is
hardened once and placed four times, side by side, in the top level
``inari_trg``. Below the tiles lies the SRAM block of the ring buffers, and
the samples enter at the west edge and leave as readout words at the east
edge. The floorplan follows that data flow, and this page derives its sizes
and explains where each part of the top sits.

.. figure:: img/inari_trg_place.png
   :width: 100%

   The placed top (``scripts/inari_trg_image.tcl`` from the placed DEF).
   Green: feeder. Yellow: ring buffers, SRAMs included. Orange: coincidence.
   Magenta: readout. Cyan: core side of the register block. Olive: register
   port. The four tiles are the tall outlines, the keep-out is the empty
   northeast corner.

Utilization
===========

Utilization is counted per level. A tile's is its cells over its core. The
top's is its own cells and the SRAMs over the top's core less the tile
footprints and the keep-out, so the tiles neither pad nor crowd it. The
targets are 68% for the tile and 62% for the top, each within two points.
They are where a level starts: its floorplan, with every flop already
swapped for its scan twin and the synthesis ties in. Placement then adds
repair buffers, and the clock tree comes on top of that, so the placed
figures are reported beside the targets and run about two points higher.

The tile
========

The tile's figures come from its own flow (``flow/trg_tile/``), and the
synthesis document gives their derivation. At ``SECTIONS = 2`` the tile
synthesizes to 29,450 logic cells (415,764 um2 before scan). With every flop
swapped for its scan twin it holds 462,979 um2, and a core of
569.76 x 1,198.26 um puts that at 67.8%. The core keeps the plan's shape of
555 x 1,165 um (height over width 2.10), and margins of one row and eight
sites give the tile's abstract 577.44 x 1,205.82 um. All 94 pins sit on the
south edge on Metal4, and the supply pins are the tile's Metal5 straps.
After placement, with its repair buffers, the tile is at 70.1%.

The top outline
===============

The arrangement fixes the outline. Across the top, the width holds the four
tiles, three channels and the east band. Up the top, the height holds the
SRAM block, the tile band and a tile. The outline is 1.6 times as wide as
it is tall, so whichever sum is larger sets both sides::

    W = 2 m + t_w + 4 w + 3 c + E          (E >= 220 um, c <= 30 um)
    H = 2 m + s + 2 h_s + L + B + h        (L >= 100 um)
    W = 1.6 H

with m the core margin (3.78 um), t_w the gap west of the first tile (4.8 um),
w and h the tile's size, c the channel, E the east band, s the margin under
the lower SRAM row (7.56 um), h_s the SRAM height (118.78 um), L the logic
row between the SRAM rows and B the tile band.

With the plan's 30 um channels and 70 um band the width binds at
2,628 x 1,642.5 um, and the top starts at about 55%, seven points short. The
tiles have all their pins on the south edge, so the channels carry no
signal and can be narrow. With 7.68 um channels (16 sites) the width falls
to 2,566 um and the height to 1,603.75 um. A 48 um band then leaves a
96.2 um logic row, and the east band comes out at 224.2 um. The top starts
at 61.4% and places at 63.1%.

The band carries the samples to the tiles, their settings and the trigger
returns on Metal3 to TopMetal1 over about 2,300 um. At 48 um it is narrower
than the plan's 70 um, so its routing is judged at the first global route.

=================================================  ================  =========
Figure                                             Value             Source
=================================================  ================  =========
Outline (um)                                       2,566 x 1,603.75  derived
Tile footprints (4 x 577.44 x 1,205.82 um)         2,785,155 um2     abstract
Area for the top's own cells and SRAMs             1,256,926 um2     layout
SRAMs (8 x 596.48 x 118.78 um)                     566,800 um2       kit LEF
Top cells after synthesis, before scan             165,200 um2       synthesis
Top cells at the floorplan, with scan and ties     204,808 um2       layout
Top utilization at the floorplan (target 62%)      61.4%             layout
Top utilization routed, with repair and hold       64.8%             layout
Tile utilization at the floorplan (target 68%)     67.8%             layout
Tile utilization routed, with repair and tree      71.8%             layout
=================================================  ================  =========

The top's figures include 1,266 tie cells on the SRAMs' unused BIST and
mask pins. The placed figure adds the buffers of placement repair. The routed
figures add the clock trees, repair and hold buffers. The floorplan figures
were measured again on the final layouts at the RTL freeze, and the outline
stands. The plan's estimate for the top was
0.27 to 0.36 mm2 of cells; the synthesized top is about half of that, which
is why the outline is set by the tiles' width and not by the top's area.

Arrangement of the top
======================

From south to north (die coordinates in um):

=======================  ===================  =================================
Part                     y                    Contents
=======================  ===================  =================================
Lower SRAM row           11.34 to 130.12      bank 0 of channels 0 to 3, MX
Logic row                130.12 to 226.34     write gathering, read capture,
                                              ring control
Upper SRAM row           226.34 to 345.12     bank 1 of channels 0 to 3, R0
Tile band                345.12 to 393.12     samples to the tiles, settings,
                                              trigger returns
Tiles                    393.12 to 1,598.94   u_tile0 to u_tile3, west to east
=======================  ===================  =================================

**SRAM block.** The eight RM_IHPSG13_1P_256x48_c2_bm_bist macros stand in
two rows of four from x = 60 um, about 2 um apart. All their signal pins lie
on one long edge, so the lower row is mirrored to face its pins up and the
upper row faces down, and both look into the logic row between them.
Column *c* holds channel *c*: bank 0 below and bank 1 above. The channel's
write gathering and its 96 capture flops then sit in the stretch of logic
row between its two macros, under its own tile. On the placed top every
capture flop lies within 26 um of its data pin (13 um on average). Placement
blockages cover each row with a 4 um halo on the pin side and 3.3 um
elsewhere, and no rows are made under the macros or their halos. The 3.3 um
keep the cells' NWells clear of the macros' buried N layer by the kit's
spacings (NBL.c 3.2 um, NBL.d 2.2 um, NW.b1 1.8 um).

**Tiles.** The tiles are placed from the abstract LEF in one row at the top
of the core, unrotated, so their pins face the band. Their pitch is
585.12 um (whole sites), which leaves 7.68 um channels. The channels carry
only the top's supply straps, so they are closed to cells.

**West strip.** The 96 ``smp_data`` pins are spread over the west edge
beside the SRAM block and the band, channel 0 lowest.
The feeder sits in a region made of the strip west of the SRAM block and the
west end of the band, sized for its cells at 65% density, so its capture
registers sit at the pins and its aligned outputs start along the band
towards the tiles and down into the logic row.

**Band.** East of the feeder's part, the band takes no cells but for its top
row, which holds the antenna diodes at the tile pins. It is 48 um wide and
has about 230 tracks across it on Metal3 and Metal5. Routing showed that this
is what limits the band, not its length: with the staging registers in the
east band, their 228 wires to the tiles and the readout cells that the
placer drew into the open band overflowed its east end at global route.

**Staging registers.** Each tile's coefficient and threshold staging
registers (56 flops) have a region of their own, four rows in the middle of
the logic row under that tile. The shadow values reach them along the logic
row, and their outputs rise to the tile pins over the upper SRAM row on
TopMetal1, which has room for them.

**East band.** East of the last tile, 224.2 um wide, the band holds the
coincidence and the readout output stage. The
``rd_*`` pins and ``trig_out`` are on the east edge
at the south end of the band and out of the keep-out's reach.

**Register corner.** East of the SRAM block, 108.6 um wide, the register port
and the clk_cfg reset synchronizer have a region of their own, which runs on
up the east band as far as their area needs. The register port, clocks,
resets, ``scan_en``, ``test_mode`` and the scan pins are on the south edge
under it, 105 pins on Metal2.

**Keep-out.** The 200 x 200 um corner at the northeast is the monitor's. It
has a placement blockage and routing blockages on Metal1 to Metal5. We block
TopMetal1 there too: the monitor's supply and signals come down from the
chip's TopMetal2 through this corner, and our straps and wires would stand in
their way.

Routing layers
==============

The tile routes on Metal1 to Metal5. The top routes on Metal2 to TopMetal1
(``max_routing_layer``), and nothing of the top is drawn on TopMetal2, which
belongs to the chip. Over the tiles only TopMetal1 is free to the top.
TopMetal1 wires are 1.64 um wide and 1.64 um apart, so the top gives that
layer tracks every 4.56 um, twice the kit's nominal pitch of 2.28 um. On the
nominal pitch the router left 324 spacing faults on TopMetal1 and 258 shorts
on Metal5 under its vias, most of them over the SRAMs.

Power grid
==========

The top's grid (``flow/inari_trg/pdn.tcl``) has three parts:

* Metal1 rails along the cell rows, dropping through via stacks from the
  TopMetal1 straps above.
* TopMetal1 straps, 5 um wide at a 75.6 um pitch, over the whole outline,
  tiles and SRAMs included. They are the block's supply pins. Over a tile
  they land on its Metal5 straps (every 37.8 um), so the tile is fed through
  the top's straps only.
* Over each SRAM, Metal5 stripes (2.2 um every 18.9 um) cross the macro's
  Metal4 supply pins (VDD!, VDDARRAY! and VSS!), and the TopMetal1 straps
  cross the stripes.

Rails and straps stop at the keep-out, whose blockages pdngen respects. The
TopMetal1 strap that runs under the corner ends 1.6 um short of it, at its
last via. The static drop may
take 1.0% of the supply inside a tile and 1.5% in the top. At placement,
with default activity, the straps fed along their length and no tile
current (the abstract carries no power), the top drops 0.29% on VDD and
0.51% on VSS. These figures rest on estimated activity and do not include
the tiles' current through the top's straps.

Clock trees
===========

**clk_core** enters at the south pins under the register corner and is
built as one tree for the top's 2,366 registers, the 16 scan lockup latches
and the tiles' clock pins, with clusters of at most eight sinks (the clock
pins' fanout limit) and a skew bound of 0.1 ns. The tile's timing view
carries its own insertion delay (1.32 ns at the slow corner), and the tree
builder counts it, so the tile pins are reached about 1.5 ns before the
top's registers and the flops inside the tiles clock within 0.3 ns of them.
The 37 clock gates (sg13g2_slgcp_1, test enable on ``scan_en``) are sinks of
the tree, and their branches are balanced against the rest.

**SRAM clocks.** The macros' clock pins are taken about 1 ns ahead of the
registers around them, which gives the one-cycle read that margin and covers
the macros' 1.1 ns input hold. The tree builder ignores a latency set on a
pin, so the pins are taken off clk_core while the tree is built
(``flow/inari_trg/cts_pre.tcl``). Afterwards each column's two macros hang on
a buffer of their own (``sram_clock_tap_0`` to ``_3``), fed from the tree net
whose arrival, with the buffer and the wires, lands nearest 1 ns before the
mean register arrival at the slow corner (``scripts/top_sram_clock.tcl``).
Timing is then repaired once more with the macros clocked.

**clk_cfg** has its own tree over the register corner, for 359 registers,
the eight lockup latches that it clocks and the clock gates of the shadow
registers.

At the routed layout after the repair stage, with the flow's scaled
extraction (``6_final.top_clock.rpt``, written by
``scripts/top_clock_report.tcl``, in the clean build of ``5276bda``):

===================================  ============  ============
Figure (ns)                          Slow          Fast
===================================  ============  ============
clk_core registers, mean insertion   2.457         0.963
clk_core registers, skew             0.256         0.078
SRAM clock pins, before the mean     1.11 to 1.44  0.45 to 0.56
Tile clock pins, before the mean     1.62 to 1.67  0.63 to 0.66
clk_cfg registers, mean insertion    1.133         0.422
clk_cfg registers, skew              0.431         0.141
===================================  ============  ============

The SRAM taps are picked on the placement's wire estimates, in four rounds
of pick and measure, and land within 0.06 ns of the aim there. The repair
and routing that follow move them up to 0.44 ns further ahead, which the
one-cycle read can take (the SRAM path check passes). The
clk_cfg skew comes from the coefficient shadow registers, which sit behind
their clock gates under subtrees of their own.

Scan chains
===========

The top has eight chains at its pins. Chain *k* runs from ``scan_in[k]``
through chains 2(*k* mod 2) and 2(*k* mod 2) + 1 of tile *k*/2, as the RTL
wires them, and on through a segment of the top's own flops stitched by
location after placement (``scripts/top_scan_stitch.tcl``, from the stitch
stage's hook):

1. The clk_core flops, in strips of equal count from west to east, strip *k*
   for chain *k*, snaking from north to south in 20 um bands.
2. A lockup latch clocked by clk_core, then 44 or 45 clk_cfg flops of the
   register corner in nearest-neighbour order.
3. A lockup latch clocked by clk_cfg, then one clk_core flop, the one nearest
   the chain's ``scan_out`` pin that may end a chain.

Each chain thus ends on a clk_core flop, since the constraints time
``scan_out`` against clk_core in func mode. No chain ends on a
synchronizer's first stage or on a reset synchronizer (``scan_tail_exclude``
in ``flow/inari_trg/config.tcl``). A lockup latch is an sg13g2_dllrq_1 with
RESET_B tied high, transparent while the clock of the flop before it is
low, so it holds the bit through the high phase and across the skew between
the two trees. The latches are named ``scan_lockup_<k>_0`` (clk_core to
clk_cfg) and ``scan_lockup_<k>_1`` (clk_cfg to clk_core). ``scan_en`` drives
every scan flop and clock gate through a buffer tree that the stitch stage's
repair builds (538 buffers, fanout at most 8).

Outside shift mode the two clocks are unrelated, so the paths through the
lockup latches into the other clock's flops are bounded to one clk_core
period with no hold check, like the functional crossings. In shift both
clocks come from one tester clock and these paths are timed in full.

``scripts/top_scan_check.tcl`` walks every chain back from its
``scan_out`` after stitching and fails the stage if a chain misses its tile
chains, a top flop is on no chain or on two, a clock changes without a
latch of the launching clock, a latch has RESET_B untied, or a chain ends
on anything but a clk_core flop that may end it. It also requires every
top flip-flop of any type on a chain, a reason for every other sequential
cell, and every clock gate open with ``scan_en`` high.
``scripts/test_top_scan_check.tcl`` bypasses one latch and ends one chain on
a synchronizer's first stage, and passes only if the check then fails.

Checking the floorplan
======================

``scripts/check_floorplan.py`` reads the placed DEF of each level, the LEF
sizes and the flow's settings, prints each figure and exits non-zero on any
miss:

===========================  ===============================================
Item                         Rule
===========================  ===============================================
utilization_pct              tile 68%, top 62% (as defined above), +- 2,
                             on the floorplan; the placed figure is printed
pin_sides                    ``smp_*`` west, ``rd_*`` and ``trig_out`` east,
                             register port, clocks, resets and scan south;
                             every tile pin south
max_routing_layer            Metal5 in the tile's settings, TopMetal1 in the
                             top's
shapes_above_top_layer       no wire, via or pin above that layer
aspect                       top outline 1.6:1 within 0.01
keepout_cells                no cell in the northeast 200 x 200 um
keepout_wires, keepout_pins  no Metal1 to Metal5 shape in it
keepout_placement_block,     a placement blockage and Metal1 to Metal5
keepout_routing_block        routing blockages over all of it
sram_rows                    two rows of four, lower MX (DEF FS), upper R0
tile_channels_um             four tiles in one row, channels 0 to 30 um
tile_orientation             R0, pins south
scan_chains                  8 chains at the top, 4 in a tile, traced from
                             each ``scan_in`` to a ``scan_out``
===========================  ===============================================

``scripts/test_check_floorplan.sh`` runs the check on the cases in
``tests/cases/floorplan_bad_*`` (a cell in the keep-out, a top layer of
TopMetal2, a lower-row SRAM left unmirrored) and passes only if each one
fails on its own item.
