====
Runs
====

Each run of the flow that decided something is listed here, failed ones
too, with a record of its own where the cause and the fix need explaining.
Slacks are at the slow corner with 5% derates and the specification's
uncertainty, in ns. Before the clock tree the clocks are ideal, so hold
figures are indicative only. Overflow and DRC count come from global and
detailed routing, and stay empty until a level is routed. Area is the placed
cell area, or the synthesized area for synthesis runs. From the clock tree
on, hold is the worst of the slow and fast corners, and the area leaves out
fill cells.

===========================  ========  =========  =======  ======  =====  ========  ===  ==========  ========================
Run                          Level     Stage      WNS      TNS     Hold   Overflow  DRC  Area um2    Record
===========================  ========  =========  =======  ======  =====  ========  ===  ==========  ========================
counts, SECTIONS 1 to 3      trg_tile  synthesis  n/a      n/a     n/a    n/a       n/a  315,725 to  trg_tile_counts.rst
                                                                                         516,044
place 1, first placement     trg_tile  placement  -0.602   -13.11  0.289  n/a       n/a  479,591     trg_tile_place.rst
place 2, section borders     trg_tile  placement  -0.680   -10.04  0.295  n/a       n/a  478,885     trg_tile_place.rst
place 3, setup repair        trg_tile  placement  -0.474   -7.48   0.295  n/a       n/a  477,160     trg_tile_place.rst
place 4, buffers in regions  trg_tile  placement  0.504    0       0.295  n/a       n/a  477,160     trg_tile_place.rst
place 5 and 6, die on grid   trg_tile  placement  0.472    0       0.295  n/a       n/a  478,347     trg_tile_place.rst
place 7, Metal4 every 16.8   trg_tile  placement  0.485    0       0.295  n/a       n/a  478,347     trg_tile_place.rst
place 8, input hold at 0 ns  trg_tile  placement  0.485    0       0.195  n/a       n/a  478,347     trg_tile_place.rst
route 1, repair after tree   trg_tile  tree       -0.839   -47.89  0.049  n/a       n/a  489,302     trg_tile_route.rst
route 1, tree                trg_tile  tree       0.290    0       0.051  n/a       n/a  489,302     trg_tile_route.rst
route 1, Metal2 at 0.65      trg_tile  global     0.136    0       0.065  7         n/a  490,458     trg_tile_route.rst
route 2, Metal2 at 0.5       trg_tile  global     0.300    0       0.064  0         n/a  490,458     trg_tile_route.rst
route 2, final               trg_tile  routed     0.256    0       0.076  0         0    490,458     trg_tile_route.rst
eco 1, scaled extraction     trg_tile  eco        0.129    0       0.080  0         n/a  n/a         eco.rst
eco 1, round 1               trg_tile  eco        0.166    0       0.083  0         0    490,481     eco.rst
===========================  ========  =========  =======  ======  =====  ========  ===  ==========  ========================

The top level, with the tiles as hardened blocks. Its area is that of its own
cells and the SRAMs, as its utilization counts them. Where global routing
failed, the overflow column gives the nets that had to enter the tiles' area
against the tracks that the router counted across its edge. The DRC count
of final 1 is that of sign-off's DRC on its GDS.

===============================  =========  =========  =======  =======  ======  ========  =====  ==========  =====================
Run                              Level      Stage      WNS      TNS      Hold    Overflow  DRC    Area um2    Record
===============================  =========  =========  =======  =======  ======  ========  =====  ==========  =====================
place 1, stand-in tile           inari_trg  placement  0.286    0        -0.671  n/a       n/a    794,494     inari_trg_place.rst
place 2, SRAM view copy          inari_trg  placement  0.517    0        -0.696  n/a       n/a    n/a         inari_trg_place.rst
place 3, 30 um channels          inari_trg  placement  0.599    0        -0.696  n/a       n/a    821,298     inari_trg_outline.rst
place 4, 15 um channels          inari_trg  placement  0.598    0        -0.617  n/a       n/a    824,676     inari_trg_outline.rst
place 5, make flow               inari_trg  placement  0.598    0        -0.596  n/a       n/a    823,918     inari_trg_place.rst
place 6, 7.7 um channels         inari_trg  placement  0.602    0        -0.596  n/a       n/a    793,507     inari_trg_outline.rst
stitch 1, lockup crossings       inari_trg  stitch     -1.249   -9.26    -0.706  n/a       n/a    n/a         inari_trg_route.rst
cts 1, placed tile abstract      inari_trg  cts        -1.363   -255.59  0.097   n/a       n/a    n/a         inari_trg_route.rst
cts 2, routed tile views         inari_trg  cts        1.334    0        0.100   n/a       n/a    n/a         inari_trg_route.rst
groute 1, first                  inari_trg  groute     n/a      n/a      n/a     808/597   n/a    n/a         inari_trg_route.rst
groute 2, staging in band        inari_trg  groute     n/a      n/a      n/a     802/631   n/a    n/a         inari_trg_route.rst
groute 3, staging in logic row   inari_trg  groute     -8.438   -241.95  0.090   0         n/a    n/a         inari_trg_route.rst
groute 4, band kept for wires    inari_trg  groute     0.218    0        0.101   0         n/a    n/a         inari_trg_route.rst
groute 5, antenna diodes         inari_trg  groute     0.821    0        0.102   0         n/a    814,218     inari_trg_route.rst
route 1, TopMetal1 2.28 um       inari_trg  route      n/a      n/a      n/a     0         1,071  n/a         inari_trg_route.rst
route 2, TopMetal1 4.56 um       inari_trg  route      n/a      n/a      n/a     0         0      n/a         inari_trg_route.rst
final 1, 1 um SRAM halo          inari_trg  finish     0.768    0        0.046   0         108    814,251     inari_trg_route.rst
final 2, 3.3 um halo             inari_trg  finish     0.293    0        0.074   0         0      815,425     inari_trg_route.rst
eco 1, before repair             inari_trg  eco        0.119    0        0.073   0         n/a    n/a         eco.rst
eco 1, round 1                   inari_trg  eco        0.243    0        0.096   0         0      n/a         eco.rst
eco 1, round 2                   inari_trg  eco        0.255    0        0.103   0         0      n/a         eco.rst
===============================  =========  =========  =======  =======  ======  ========  =====  ==========  =====================

Sign-off runs (whole, both modes at slow, typical and fast, extracted).
From the repair stage on, the flow's figures use the scaled extraction of
``eco.rst``. Sign-off 2 to 4 and the release run are ``make signoff`` runs
from clean checkouts. The release run recorded the figures (``record`` not
applicable), sign-off 4 compared them with ``runs/signoff.csv``.

=========================  =========  ========  =======  =====  ======  ===  ==========  ==========================
Run                        Level      Verdict   WNS      Hold   Checks  DRC  Area um2    Record
=========================  =========  ========  =======  =====  ======  ===  ==========  ==========================
sign-off 1, a419235        trg_tile   FAIL      0.188    0.081  26/28   0    490,460     signoff_both_levels.rst
sign-off 1, a419235        inari_trg  FAIL      -0.519   0.060  26/30   0    243,471     signoff_both_levels.rst
sign-off 2, 5276bda        trg_tile   PASS      0.223    0.082  27/27   0    490,481     signoff_release.rst
sign-off 2, 5276bda        inari_trg  PASS      0.206    0.081  30/30   0    249,747     signoff_release.rst
sign-off 3, f8e9b54        trg_tile   PASS      0.223    0.082  27/27   0    490,481     signoff_release.rst
sign-off 3, f8e9b54        inari_trg  PASS      0.206    0.081  30/30   0    249,747     signoff_release.rst
sign-off 4, 0b0d085        trg_tile   PASS      0.223    0.082  29/29   0    490,481     release_1_0.rst
sign-off 4, 0b0d085        inari_trg  PASS      0.206    0.081  31/31   0    249,747     release_1_0.rst
release 1.0, feaa049       trg_tile   PASS      0.223    0.082  28/28   0    490,481     release_1_0.rst
release 1.0, feaa049       inari_trg  PASS      0.206    0.081  30/30   0    249,747     release_1_0.rst
release 1.1, 6df56c5       trg_tile   PASS      0.223    0.082  28/28   0    490,481     release_1_1.rst
release 1.1, 6df56c5       inari_trg  PASS      0.206    0.081  30/30   0    249,747     release_1_1.rst
release 1.1, 6df56c5       ECO top    PASS      0.231    0.057  31/31   0    261,377     release_1_1.rst
spare 1, 8508672 (dev)     1.2 tile   FAIL      0.232    0.082  28/30   0    497,107     spare_1_2.rst
spare 1, 8508672 (dev)     1.2 top    FAIL      n/a      n/a    20/23   n/a  n/a         spare_1_2.rst
spare 2, 8508672 (dev)     1.2 tile   PASS      0.232    0.082  29/29   0    497,107     spare_1_2.rst
spare 3, 5f70758 (dev)     1.2 top    stopped   0.229    0.057  22/22   n/a  n/a         spare_1_2.rst
release 1.2, 5f70758       trg_tile   PASS      0.223    0.082  28/28   0    490,481     release_1_2.rst
release 1.2, 5f70758       inari_trg  PASS      0.206    0.081  30/30   0    249,747     release_1_2.rst
release 1.2, 5f70758       ECO top    PASS      0.231    0.057  31/31   0    261,377     release_1_2.rst
release 1.2, 5f70758       1.2 tile   PASS      0.232    0.082  29/29   0    497,107     release_1_2.rst
release 1.2, 5f70758       1.2 top    PASS      0.229    0.057  31/31   0    267,700     release_1_2.rst
metal 1, c7f58fb (dev)     1.3 top    FAIL      0.229    0.072  29/32   0    267,700     metal_1_3.rst
metal 1, lvs and levels    1.3 top    PARTIAL   n/a      n/a    2/2     n/a  n/a         metal_1_3.rst
release 1.3, ac665a8       trg_tile   PASS      0.223    0.082  28/28   0    490,481     release_1_3.rst
release 1.3, ac665a8       inari_trg  PASS      0.206    0.081  30/30   0    249,747     release_1_3.rst
release 1.3, ac665a8       ECO top    PASS      0.231    0.057  31/31   0    261,377     release_1_3.rst
release 1.3, ac665a8       1.2 tile   PASS      0.232    0.082  29/29   0    497,107     release_1_3.rst
release 1.3, ac665a8       1.2 top    PASS      0.229    0.057  31/31   0    267,700     release_1_3.rst
release 1.3, ac665a8       1.3 top    PASS      0.229    0.072  31/31   0    267,700     release_1_3.rst
held 1, 14ba61c (dev)      held top   FAIL      0.229    0.057  31/32   0    267,700     metal_held.rst
held 2, 14ba61c (dev)      held top   PASS      0.229    0.057  31/31   0    267,700     metal_held.rst
=========================  =========  ========  =======  =====  ======  ===  ==========  ==========================

The development sign-offs of 1.2: spare 1 of the tile failed ``frozen``
with logic and clock tree kept (44 spare flops counted as added registers,
now listed as generated exceptions) and ``record``; spare 1 of the top,
built before the spares were kept off the clock wires, failed ``clocks``
(157 ps of slew at the typical corner on a snapshot leaf) and could not run
``lvs`` and ``drc`` while the tile's run was being redone. Spare 3 of the
top was stopped after its lvs to leave memory to the release run; every
check it reached passed.

The development sign-off of 1.3 (metal 1) passed every check but lvs,
levels and record. Lvs and levels found no run of the 1.2 tile on its GDS,
which had been rebuilt while the run started; with the tile's run redone
both passed alone (``--only lvs,levels``). Record needs the row that the
release run writes. Its DRC took 108 minutes beside other runs.

The held-wire trial (held 1 and 2, ``metal_held.rst``) was signed off in
development: held 1 passed every check but ``record``, which had no row;
held 2 ran with ``--record`` and passed.


Release 1.2 spare stages (``spare_1_2.rst``), on the released routed
databases; timing from the flow's scaled extraction, hold at the fast
corner, DRC from the router's check.

===============================  =========  =========  =======  =======  ======  ========  =====  ==========  =====================
Run                              Level      Stage      WNS      TNS      Hold    Overflow  DRC    Area um2    Record
===============================  =========  =========  =======  =======  ======  ========  =====  ==========  =====================
spare 1, lattice centres         trg_tile   final      0.170    0        0.083   n/a       0      497,107     spare_1_2.rst
spare 1, lattice centres         inari_trg  final      0.244    0        0.095   n/a       0      n/a         spare_1_2.rst
spare 2, clock leaves rewired    inari_trg  route      n/a      n/a      n/a     n/a       0      n/a         spare_1_2.rst
spare 3, off the clock wires     trg_tile   final      0.170    0        0.083   n/a       0      497,107     spare_1_2.rst
spare 3, off the clock wires     inari_trg  final      0.258    0        0.096   n/a       0      n/a         spare_1_2.rst
===============================  =========  =========  =======  =======  ======  ========  =====  ==========  =====================

Release 1.3 metal-only stages (``metal_1_3.rst``), on the 1.2 top; timing
from the flow's scaled extraction, hold at the fast corner, DRC from the
router's check. The trials were routed from the same connect stage and
compared with the 1.2 top's wiring only.

===============================  =========  =========  =======  =======  ======  ========  =====  ==========  =====================
Run                              Level      Stage      WNS      TNS      Hold    Overflow  DRC    Area um2    Record
===============================  =========  =========  =======  =======  ======  ========  =====  ==========  =====================
metal 1, 10 spares               inari_trg  final      0.258    0        0.096   n/a       0      n/a         metal_1_3.rst
metal trial, nets dont_touch     inari_trg  route      n/a      n/a      n/a     n/a       0      n/a         metal_1_3.rst
metal trial, Metal2-Metal3 only  inari_trg  route      n/a      n/a      n/a     n/a       0      n/a         metal_1_3.rst
metal trial, wires kept          inari_trg  route      n/a      n/a      n/a     n/a       0      n/a         metal_1_3.rst
held trial, every net held       inari_trg  route      n/a      n/a      n/a     n/a       31     n/a         metal_held.rst
held trial, gained wiring kept   inari_trg  route      n/a      n/a      n/a     n/a       30     n/a         metal_held.rst
held trial, own global route     inari_trg  route      n/a      n/a      n/a     n/a       34     n/a         metal_held.rst
held trial, bare pins freed      inari_trg  route      n/a      n/a      n/a     n/a       77     n/a         metal_held.rst
held trial, above Metal3         inari_trg  route      n/a      n/a      n/a     n/a       7      n/a         metal_held.rst
held trial, above Metal4         inari_trg  route      n/a      n/a      n/a     n/a       0      n/a         metal_held.rst
held 1, above Metal5             inari_trg  final      0.258    0        0.086   n/a       0      n/a         metal_held.rst
===============================  =========  =========  =======  =======  ======  ========  =====  ==========  =====================

Clock survey of the merged 1.3 sources at clk_core 6.0 ns
(``clock_survey.rst``), in a trial folder with copies of the constraints;
placement with ideal clocks, synthesized area for synthesis.

===============================  =========  =========  =======  =======  ======  ========  =====  ==========  =====================
Run                              Level      Stage      WNS      TNS      Hold    Overflow  DRC    Area um2    Record
===============================  =========  =========  =======  =======  ======  ========  =====  ==========  =====================
survey, 6.0 ns                   trg_tile   placement  0.287    0        0.196   n/a       n/a    n/a         clock_survey.rst
survey, 6.0 ns                   inari_trg  placement  -0.067   -24.013  -0.601  n/a       n/a    n/a         clock_survey.rst
survey, section trial 6.0 ns     section    placement  0.08     n/a      0.38    n/a       n/a    111,058     clock_survey.rst
===============================  =========  =========  =======  =======  ======  ========  =====  ==========  =====================

Release 1.4, the functional ECO on the routed 1.3 top
(``release_1_4.rst``). Slack from the ECO's repair stage on the flow's
extraction, with ``test_mode`` free, hold at the fast corner, DRC from the
router's check. Development builds ran in the working build folder; the
last row is the release run's fresh clone.

===============================  =========  =========  =======  =======  ======  ========  =====  ==========  =====================
Run                              Level      Stage      WNS      TNS      Hold    Overflow  DRC    Area um2    Record
===============================  =========  =========  =======  =======  ======  ========  =====  ==========  =====================
fix trial, 1.1 patch stage       inari_trg  patch      n/a      n/a      n/a     n/a       n/a    n/a         release_1_4.rst
fix trial, 1.3 gates removed     inari_trg  patch      n/a      n/a      n/a     n/a       n/a    n/a         release_1_4.rst
fix trial, level SDC only        inari_trg  patch      -16.093  -16.093  0.050   n/a       n/a    n/a         release_1_4.rst
fix trial, three flops, leaf 18  inari_trg  final      0.180    0        0.097   n/a       0      n/a         release_1_4.rst
fix trial, core_ready, leaf 14   inari_trg  final      0.141    0        0.093   n/a       0      n/a         release_1_4.rst
fix 1, release run               inari_trg  final      0.141    0        0.093   n/a       0      n/a         release_1_4.rst
===============================  =========  =========  =======  =======  ======  ========  =====  ==========  =====================

Records of checks and trials outside the flow's runs: ``main_1_3.rst``
(the sources merged at 1.3, the derived released sources, the bench's
``+revision`` and the release digests), ``exceptions.rst``
(every timing exception read against the routed design), ``scan.rst`` (scan
completeness), ``clock_latency.rst`` (clock insertion per pin group and
what the timing views carry), ``pins.rst`` (pin tables and their check),
``mutants.rst`` (the mutant survivors), ``density_fill.rst`` (the fill
trial) and ``equivalence.rst``.
