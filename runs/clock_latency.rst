=========================================
Clock insertion of the routed levels
=========================================

The chip has to know how late each clock reaches the block's registers,
SRAMs and tiles, and whether the timing views tell it. We measured the
insertion delay from each clock port to every clock pin that it reaches, on
the final databases of both levels with their extracted parasitics, one
corner per session, in the functional constraints (``func.sdc``, 5% OCV
derates). ``scripts/clock_insertion.tcl`` is run by the router, for example
for the top at the slow corner::

    LEVEL=inari_trg CORNERS=slow BUILD_DIR=build/views_work/inari_trg \
      OUT_DIR=build/views_work/inari_trg PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 \
      <router> -no_init -no_splash -exit -threads 4 scripts/clock_insertion.tcl

``FLAT=1`` at the top reads the tiles' netlists and parasitics in place of
their views, and ``VIEW_CHECK=1`` times the level's own timing view in a
wrapper. The router's command line is in ``tools/tools.mk`` (``pnr_run``).
Each session takes about a second (four with ``FLAT=1``).

Insertion by pin group
======================

Figures are the late (setup) arrival of the rising edge in ns, with the
early arrival's mean beside them. The tile's mean midway between early and
late is 1.092 ns at the slow corner, as in the finish stage's clock report.
``tile`` is the tiles' clock pins in the top's own database, and ``tile
registers`` the tiles' registers in the flat session.

========  ======  ==============  =====  =====  =====  =====  ==========
Level     Corner  Group           Pins   Min    Mean   Max    Early mean
========  ======  ==============  =====  =====  =====  =====  ==========
trg_tile  slow    registers       3,244  1.033  1.146  1.506  1.037
trg_tile  slow    clock gates     5      0.464  0.554  0.715  0.501
trg_tile  fast    registers       3,244  0.421  0.467  0.601  0.422
trg_tile  fast    clock gates     5      0.201  0.237  0.307  0.214
========  ======  ==============  =====  =====  =====  =====  ==========

=========  ======  ==============  ======  =====  =====  =====  ==========
Clock      Corner  Group           Pins    Min    Mean   Max    Early mean
=========  ======  ==============  ======  =====  =====  =====  ==========
clk_core   slow    registers       2,366   2.337  2.457  2.592  2.223
clk_core   slow    lockup latches  8       2.338  2.485  2.540  2.248
clk_core   slow    clock gates     22      1.367  1.815  1.994  1.643
clk_core   slow    SRAM A_CLK      8       1.021  1.188  1.348  1.075
clk_core   slow    tile clk_core   4       0.789  0.815  0.841  0.738
clk_core   slow    tile registers  12,976  1.791  1.940  2.339  1.756
clk_cfg    slow    registers       359     0.924  1.133  1.355  1.025
clk_cfg    slow    lockup latches  8       1.039  1.123  1.257  1.016
clk_cfg    slow    clock gates     15      0.396  0.420  0.601  0.380
clk_core   fast    registers       2,366   0.924  0.963  1.002  0.872
clk_core   fast    lockup latches  8       0.921  0.966  0.991  0.874
clk_core   fast    clock gates     22      0.536  0.705  0.791  0.638
clk_core   fast    SRAM A_CLK      8       0.401  0.461  0.515  0.417
clk_core   fast    tile clk_core   4       0.301  0.320  0.333  0.289
clk_core   fast    tile registers  12,976  0.708  0.775  0.928  0.701
clk_cfg    fast    registers       359     0.350  0.422  0.492  0.382
clk_cfg    fast    lockup latches  8       0.394  0.429  0.464  0.388
clk_cfg    fast    clock gates     15      0.143  0.154  0.220  0.139
=========  ======  ==============  ======  =====  =====  =====  ==========

The top's register figures of the flat session equal those of its own
database to the picosecond. Per-pin arrivals are in
``clock_insertion.CORNER.csv`` beside each table.

What the timing views carry
===========================

The views (``trg_tile_{slow,fast}.lib``, ``inari_trg_{slow,typ,fast}.lib``)
give no latency attribute. Each clock pin has a ``min_clock_tree_path`` and
a ``max_clock_tree_path`` arc, tables over the pin's input slew, which stand
for the earliest and the latest sink of that clock:

==============  ========  ================  ================
View            Pin       Min tree path     Max tree path
==============  ========  ================  ================
trg_tile_slow   clk_core  0.929 to 1.291    1.380 to 1.742
trg_tile_fast   clk_core  0.381 to 0.562    0.552 to 0.733
inari_trg_slow  clk_core  0.850 to 1.503    2.347 to 3.000
inari_trg_slow  clk_cfg   0.726 to 1.512    1.136 to 1.938
inari_trg_typ   clk_core  0.521 to 0.989    1.423 to 1.891
inari_trg_typ   clk_cfg   0.439 to 1.015    0.679 to 1.266
inari_trg_fast  clk_core  0.343 to 0.661    0.916 to 1.234
inari_trg_fast  clk_cfg   0.282 to 0.677    0.417 to 0.820
==============  ========  ================  ================

The ranges run from zero slew to 2.5 ns. The clock-to-output and setup and
hold arcs count from the clock pin and hold the insertion themselves. To
check that, the view session drives a wrapper of the view as the
constraints drive the level (``sg13g2_buf_4``, 10 fF loads, no derate) and
the database session reports the same ports with the derates taken out
(``port_paths.CORNER.nominal.rpt`` against ``view_paths.CORNER.rpt``). In
the table, clock to output is the output's arrival after the edge at the
clock port. Setup is the latest arrival of the input after the edge that
still meets setup, and hold the earliest change that still meets hold. The
database figures of clock to output include the clock port driver's own
delay (0.028 and 0.061 ns at the slow corner, 0.013 and 0.022 ns at the
fast), which the view's ideal clock leaves out.

=========  ======  ============================  ========  =====  =======
Level      Corner  Path                          Database  View   View -
                                                                  database
=========  ======  ============================  ========  =====  =======
trg_tile   slow    clk_core to trig_local, max   2.157     2.103  -0.054
trg_tile   slow    clk_core to trig_local, min   2.073     2.018  -0.055
trg_tile   slow    smp_in[0] setup               0.394     0.272  -0.122
trg_tile   slow    smp_in[0] hold                0.515     0.527  +0.012
trg_tile   fast    clk_core to trig_local, max   0.812     0.792  -0.020
trg_tile   fast    smp_in[0] setup               0.174     0.125  -0.049
trg_tile   fast    smp_in[0] hold                0.215     0.222  +0.007
inari_trg  slow    clk_core to trig_out, max     2.876     2.757  -0.119
inari_trg  slow    clk_core to rd_data[0], max   2.964     2.845  -0.119
inari_trg  slow    smp_data[0] setup             1.367     1.108  -0.259
inari_trg  slow    smp_data[0] hold              1.481     1.495  +0.014
inari_trg  fast    clk_core to trig_out, max     1.150     1.112  -0.038
inari_trg  fast    clk_core to rd_data[0], max   1.178     1.141  -0.037
inari_trg  fast    smp_data[0] setup             0.526     0.433  -0.093
inari_trg  fast    smp_data[0] hold              0.563     0.580  +0.017
=========  ======  ============================  ========  =====  =======

So the views carry the insertion: a view's clock to output is the
database's path through the tree within the port driver's delay and a few
tens of picoseconds more (0.058 ns at the top's slow corner, where the
database's clock has a 0.097 ns slew at the port and the view was timed at
zero slew). The setup arcs are 0.05 to 0.26 ns pessimistic and the hold arcs
0.01 to 0.02 ns. The clock-to-output arcs are the ones to watch, since they
are slightly early.

The router's timer uses the tree-path arcs in two ways. With propagated
clocks it takes the arcs from the pin as they stand (in the top, the path
from ``u_tile0`` reads 0.841 ns at its clock pin and 2.649 ns through
``trig_local``, ``tile_paths.slow.rpt``). With ideal clocks it puts the pin
at minus the max tree path for launch and minus the min tree path for
capture, so that the level's registers stand at the ideal edge. Before the
chip's own tree is built, the block's ``clk_core`` pin will therefore show
at -2.35 ns for launch and -0.85 ns for capture (slow, zero slew).

The top's clk_core tree
=======================

The ``clk_core`` pin is on the south edge at (2472.48, 0.36) um, under the
register corner east of the SRAM block. The root inverter
``clkbuf_0_clk_core`` (``sg13g2_inv_4``) is placed 48 um west and 138 um
north of it, on 207.7 um of port net. From there a trunk of an ``inv_16``
at (2182, 164), an ``inv_4`` at (1862, 191) and a ``buf_16`` at (1500, 387)
leads to the tree's centre in the band under the tiles, and one leaf
inverter near each tile drives its pin at y = 393.48 um. Every tile pin is
five stages from the port (``clock_tree.slow.txt``):

========  ===============  ==============  ===============  ==============
Tile      Pin x (um)       From the port   Path through     Arrival, slow
                           (um)            the tree (um)    (ns)
========  ===============  ==============  ===============  ==============
u_tile0   550.08           2,316           2,316            0.761 to 0.841
u_tile1   1,135.20         1,730           1,730            0.713 to 0.789
u_tile2   1,720.32         1,145           2,082            0.752 to 0.832
u_tile3   2,305.44         560             2,171            0.723 to 0.799
========  ===============  ==============  ===============  ==============

The SRAM clock pins are six or seven stages deep on their four early taps
(``sram_clock_tap_*``). Nearly all registers sit at depth 13 to 15. The
tree holds 504 cells: 478
buffers and inverters from the tree builder, the 4 SRAM taps and the 22
clock gates.

What sets the 2.46 ns
---------------------

The tree builder takes a tile's clock pin as a sink with the insertion of
its view's ``max_clock_tree_path`` (1.43 ns at the pin's 0.107 ns slew) and
balances every top register to the tile pin plus that figure. At the tree
stage it reported the tile pins at 0.676 ns and the registers up to 2.152
ns (``4_2_cts.log``: latency 676.4 to 2151.9 ps), a span of 1.48 ns. Since
the max tree path is the tile's latest register, the top's registers are
balanced to the tiles' latest register rather than to their mean. In the
flat session at the slow corner the 2.457 ns divide as follows:

========================================  =========  ==========
Part                                      ns         Share
========================================  =========  ==========
Top's tree, port to the tile pins         0.815      33%
Tiles' own tree to their mean register    1.125      46%
Tiles' mean to their latest register      0.399      16%
Latest tile register to the top's mean    0.118      5%
========================================  =========  ==========

So 1.52 ns (62%) is the tiles' own insertion up to their latest register,
and the top adds its 0.815 ns on the way to the tiles. The tile's spread of
0.47 ns (1.033 to 1.506 ns) lies in its all-pass sections: of the 478
tile registers later than 1.3 ns, 424 are in the two section loops
(``u_section[*].u_allpass.u_loop``) and the other 54 elsewhere in the
sections. Between the
tree stage and the final database the mean over the top's registers and
tile pins grew from 2.128 to 2.334 ns (``4_2_cts.clock.rpt`` and
``6_final.clock.rpt``) with routing, repair and the slow corner's
extraction.

Could it be shorter
-------------------

Two changes would shorten it. Neither was tried, and the flow is unchanged.

* Balance the top's registers to the tiles' mean register instead of their
  latest, which would take about 0.4 ns off (toward 2.0 ns at the slow
  corner). It needs either a tile tree with less spread or a target for the
  tile's sinks other than its view's max tree path. The cost is at the
  tile boundary: the top's registers then launch and capture 0.4 ns
  earlier against the tiles' latest registers, so ``trig_local`` into the
  coincidence loses that much setup slack (2.335 ns now, in
  ``tile_paths.slow.rpt``) and the feeder's and the staging registers'
  paths into the tiles lose that much hold margin, which repair would pay
  for with hold buffers on up to 81 data inputs per tile.
* Move ``clk_core`` toward the middle of the south edge. The trunk now runs
  about 1 mm west from the port at x = 2472 um to the centre buffer at
  x = 1500 um and, for ``u_tile3``, 2,171 um of path where the straight
  distance is 560 um. The cost is a new pin order on the south edge, which
  is frozen with the outline and sits in the chip's floorplan, and a clock
  wire across the lower SRAM row, which blocks Metal1 to Metal4.

For the chip, the figure to plan with is the block's register mean of 2.457
ns (slow) and 0.963 ns (fast) after the edge at its ``clk_core`` pin, and
1.133 and 0.422 ns for ``clk_cfg``. Its ratio of 2.55 between the corners
will differ from that of the chip's own tree.

Not checked
===========

The typical corner was read from the views only, not timed on the
databases. The view check covers one path per port group, with the clock
at zero slew in the view session. The ``drives`` wire figures of the tree
report are whole-net lengths, which include branches to other sinks. The
tile's own tree was not read stage by stage.
