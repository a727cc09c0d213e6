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
