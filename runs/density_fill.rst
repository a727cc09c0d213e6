================
Metal fill trial
================

Sign-off's DRC leaves the density rules out, and the block carries no fill.
The kit's density deck finds every metal of both levels under its global
minimum (``doc/verification.rst``, Layer density). The chip's fill step will
fill our area, so we ran the kit's own filler on scratch copies of both
levels' final GDS (the clean build of ``f8e9b54``, the top with the tiles and
SRAMs merged in) and the kit's density deck before and after, to see whether
that fill can bring the block to the minimums and what it costs in timing.
The filled GDS is a scratch result and goes nowhere.

Commands
========

::

    bash scripts/fill_trial.sh trg_tile          # kit's filler
    bash scripts/fill_trial.sh inari_trg
    bash scripts/fill_trial.sh trg_tile dense    # gap-following fill, after the kit run
    bash scripts/fill_trial.sh inari_trg dense

Each run writes ``summary.txt``, the deck's logs and reports and the window
and region tables to ``build/checks/fill/LEVEL/`` (``.../dense/`` for the
second style), and its scratch GDS to ``build/fill_work/LEVEL/``. It fails
when a step fails or a table is missing, not when a layer misses its
minimum, since ``make density`` judges that. The top's tables come from the
scripts of ``81be153``, whose room table has only the 1 um column and whose
coarse map keeps the 3.75 um strip at the north edge. The tile's were run
again with the final scripts.

The kit's filler fills only inside the holes of a seal ring (EdgeSeal,
39/0). ``scripts/fill_frame.py`` draws a frame on 39/0 whose hole is exactly
the level's bounding box, and takes it off again after the fill, so the deck
measures the same area before and after (696,289 um2 for the tile, 4,115,223
um2 for the top). The filler runs with ``-rd no_activ``. Its Activ and
GatPoly step took 142 s and 2.9 GB on the tile and placed no shape, because
the cell rows leave no room for its 3.4 um squares. On the top it passed
12 GB within four minutes and was stopped at 14.7 GB. Both layers pass
without fill.

The second style, ``scripts/fill_dense.py``, keeps the kit's metal fill
rules (width 1 to 5 um, 0.42 um to drawn metal and to other fill) but gives
every gap its own origin. It places squares of 4 um, then bars of 1 x 4 um
along the routing direction, then squares of 1 um, each pattern three times
on what the last pass left. Where two boxes come out closer than 0.42 um one
is dropped (87 of 55,811 on the tile's Metal2), and the script checks width,
spacing, clearance and size before it writes. It fills Metal1 to Metal5
only. It was run to tell whether the misses come from the block or from the
filler.

Results
=======

Global density by the kit's deck, in %:

=========  ==========  ======  ======  =====  ======  ======  =====
Layer      Range       Tile                   Top
---------  ----------  ---------------------  ---------------------
..                     before  kit     dense  before  kit     dense
=========  ==========  ======  ======  =====  ======  ======  =====
Activ      35 to 55    37.95   37.95   37.95  35.30   35.30   35.30
GatPoly    15 or more  20.20   20.20   20.20  19.76   19.76   19.76
Metal1     35 to 60    32.06   32.19   43.89  30.62   32.26   44.54
Metal2     35 to 60    9.69    11.68   29.46  12.66   17.69   34.96
Metal3     35 to 60    11.91   13.21   34.36  16.15   19.64   38.60
Metal4     35 to 60    17.71   20.02   42.79  19.64   24.37   48.47
Metal5     35 to 60    14.78   28.09   62.09  16.27   28.27   58.91
TopMetal1  25 to 70    0       46.91   0      16.90   35.94   16.90
TopMetal2  25 to 70    0       46.91   0      0       47.14   0
=========  ==========  ======  ======  =====  ======  ======  =====

The kit's filler reaches TopMetal1 and TopMetal2, and no metal from Metal1
to Metal5 at either level. The gap-following fill reaches Metal1, Metal3,
Metal4 and Metal5 at the top, and misses Metal2 there by 0.04 points. That
figure counts the keep-out filled. With the keep-out left empty, as it is
the monitor's, the top's Metal2 is 34.17%. At the tile the same fill leaves
Metal2 at 29.5% and Metal3 at 34.4%, and takes Metal5 to 62.1%, over the
60% maximum, so fill there would have to be thinned.

The kit's local rule, 25% of every 800 x 800 um window (MnFil.h), is the one
the rest of the chip cannot make up. The deck judges only windows that lie
inside the layout, so it never applies to the tile (577 um wide). At the top
after the kit's fill it marks 24 of 24 windows on Metal2 (11.5 to 21.6%),
20 on Metal3 and 18 on Metal4, and our own window table finds the same
counts on those layers. After the gap-following fill no window is under
25% (Metal2 27.8% at the lowest).

Where and why
=============

By region, the top after the kit's fill (%):

=========  =====  =====  ========  =====  =====
Layer      SRAMs  Tiles  Keep-out  Rest   Top
=========  =====  =====  ========  =====  =====
Metal1     39.04  32.48  46.97     25.24  32.26
Metal2     36.80  12.01  47.63     22.93  17.69
Metal3     40.49  13.56  43.06     25.39  19.64
Metal4     47.95  20.43  43.06     20.02  24.37
Metal5     29.17  28.08  43.06     27.47  28.27
TopMetal1  37.58  36.91  42.39     30.57  35.94
TopMetal2  47.37  47.28  42.78     46.66  47.14
=========  =====  =====  ========  =====  =====

The density is missing in the tiles (2.79 mm2, 68% of the top). The SRAMs
(0.568 mm2, 13.8%) are dense in their own layout and took almost no fill on
Metal1 to Metal4 (1,745 um2 on Metal4, less elsewhere). The top's own area
(channels, feeders, readout and register corner, "rest") lies between. The
keep-out took fill like empty ground, but it belongs to the chip's monitor,
so its figures are not ours to count. TopMetal2 belongs to the chip as well,
and its own wiring there comes before any fill.

The tiles are not short of room. Before any fill, the share of the tile's
area that lies 0.42 um or more from drawn metal, and the parts of it where a
square of 1, 2 and 3.5 um fits, are (%):

=========  =====  =====  =====  ======
Layer      Clear  1 um   2 um   3.5 um
=========  =====  =====  =====  ======
Metal1     18.95  18.41  17.44  0
Metal2     49.64  41.39  30.79  15.08
Metal3     46.79  41.48  30.24  19.26
Metal4     45.35  39.87  34.22  25.86
Metal5     68.47  66.50  63.98  59.00
=========  =====  =====  =====  ======

Metal2 has 41% of the tile in gaps that take a 1 um square, and the kit's
filler adds 2.0%. Most of that room lies in gaps between 1 and 3.5 um wide.
The filler's large squares (3.5 um on Metal1 and Metal2, 4 um above) need
open ground, and the small ones (1 um, stepped by 2.5 um on Metal1 and
Metal2 and by 3.0 um above) go only into the gaps that took no large square,
each gap with the pitch of a fixed grid. A test layout of two shapes (an
open 20 um square and a strip 1.8 um wide and 40 um long) run through the
same two fill commands shows it: the square took 16 large squares and
nothing in the 1.5 um left between them, and the strip took no square at
all. The gap-following fill puts ten times as much Metal2 into the tile's
gaps. On Metal1 the room is the strips between the cells' rails, where no
3.5 um square fits.

What no fill within the kit's rules repairs is the tiles' Metal2. Even the
gap-following fill leaves it at 25 to 30% over the sections, which take the
south two thirds of the tile:

::

    Metal2 after the gap-following fill, tile, 200 um cells (%), north up
      38   28   36
      30   30   33
      30   29   32
      29   27   30
      27   25   25
      26   26   28

Metal2 carries the cells' pin access and the router's vertical tracks. Global
routing keeps half of its capacity free (``flow/trg_tile/config.tcl``) and
still reports cells of one track over capacity in the section loops
(``5_1_groute.congestion.rpt``, capacity 13 to 16, usage 13 to 17). The short
Metal2 jogs to the pins leave gaps under 1.84 um, which a 1 um square with
0.42 um on each side cannot use. Over the whole top, the area outside the
tiles lifts Metal2 to 34 to 35%, and the chip around the block has to supply
the rest of the global figure.

Capacitance of the fill
=======================

``scripts/fill_parasitics.tcl`` reads the level's final database in the
router, extracts it without fill and writes the per-corner SPEF (slow at
1.12 times nominal, fast at 0.88), then adds every fill box of the scratch
GDS to a ground net and extracts again. Counting the fill as ground takes
its coupling in full, so the figures are an upper bound: the real fill
floats, and a floating square in series between two wires adds less. The
figures without fill repeat the flow's own final report (tile +0.166 ns
setup and +0.083 ns hold, top +0.255 ns and +0.103 ns). The top's case
covers the top's own nets, with the tiles as their timing views.

===========  =========  ======  =============  =======  =======  =========
Level, fill  Boxes      Net C   Added per net  Setup    Hold     Worst of
                        total   median / 99%   WNS      WNS      worst
                                                                 setup
                                                                 endpoints
===========  =========  ======  =============  =======  =======  =========
tile, kit    51,761     +2.7%   0.7% / 12%     -0.100   +0.001   -0.105
tile, dense  208,933    +11.7%  7.4% / 43%     -0.156   +0.007   -0.270
top, kit     290,508    +1.9%   0.3% / 13%     +0.009   -0.002   -0.224
top, dense   1,121,149  +6.6%   6.4% / 47%     -0.061   -0.006   -0.440
===========  =========  ======  =============  =======  =======  =========

Changes in ns. The last column is the worst change over the 400 (tile) or
767 (top) endpoints that were worst without fill.

With the kit's filler the tile's setup slack falls by at most 0.100 ns. The
worst paths become those of the section 1 loop
(``u_section[1].u_allpass.u_loop.y[1]`` to ``y[16]`` through ``y[27]``),
which lose 0.103 to 0.105 ns each, while the median of the worst endpoints
loses 0.021 ns. Against sign-off's +0.223 ns that leaves about +0.12 ns.
At the top the worst slack rises by 0.009 ns. The readout queue paths that
set it gain on their clocks about as much as on their data (launch latency
2.476 to 2.542 ns, capture 2.192 to 2.273 ns). The largest loss at the top
is on the readout skid register (``u_readout.skid_data[30]``, 1.099 to
0.875 ns), far from the margin. The gap-following fill costs the tile
0.156 ns of worst slack and up to 0.27 ns on single loop endpoints, which
would leave about +0.07 ns of sign-off's +0.223 ns. At the top it costs 0.061 ns of +0.206 ns. Hold
moves by 0.009 ns at most, against +0.08 ns. For comparison, the 11.7%
that the dense fill adds to the tile's net capacitance is about the slow
corner's 12% allowance, added on top of it.

Time taken
==========

The top's figures are from a machine shared with other DRC runs (load 10 to
20 on 15 cores).

===========================  ======  ==================
Step                         Tile    Top
===========================  ======  ==================
Kit's filler, no Activ       34 s    226 s
Kit's filler with Activ      142 s   stopped at 14.7 GB
Gap-following fill           62 s    563 s
Density deck, each copy      85 s    400 to 460 s
Map, each copy               30 s    360 s
Extraction, both cases       7 s     13 s
Whole run, kit style         280 s   1,866 s
Whole run, dense style       238 s   1,343 s
===========================  ======  ==================

Not checked
===========

* The filled copies did not go through the kit's DRC. The gap-following
  fill checks its own width, spacing, clearance and size only. The kit's
  other fill rules (1 um to TRANS, which this block does not draw) are
  unchecked, and so is the kit's own filler output.
* The fill is timed as ground with the router's extraction, not with
  sign-off's, and no extraction with floating fill was run.
* The top's timing with fill is that of the flow's functional constraints
  (``constraints/inari_trg/flow.sdc``), not of each mode, and covers the
  top's own nets only.
* The kit's Activ and GatPoly fill did not run at the top within the 12 GB
  limit.
* Fill near the block's pins on its edge is not kept back. The chip's fill
  runs after assembly and sees the wires that reach those pins.
