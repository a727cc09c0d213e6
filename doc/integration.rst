===========================
Inari-TRG chip integration
===========================

The top level ``inari_trg`` is handed to the chip as one hardened block of
2,566 x 1,603.75 um on IHP SG13G2. It routes on Metal1 to TopMetal1 and
leaves TopMetal2 to the chip. Its supplies ``VDD`` and ``VSS`` are the
TopMetal1 straps (5 um wide at a 75.6 um pitch) over the whole outline, which
the chip's grid joins from TopMetal2. The pins are in the interface
description (Top-level ports), with their edges and budgets.

Views
=====

Every view is built by ``make`` from the committed sources. The timing views
are written one corner per session, because with several corners loaded the
fast view would take the slow corner's clock-to-output and hide hold misses
at the chip level.

=============================================  =====================================  ================================
File (under ``build/inari_trg/``)              Contents                               Target
=============================================  =====================================  ================================
``6_final.gds``                                layout, with the tiles' and SRAMs'     ``make inari_trg-final``
                                               GDS merged in
``inari_trg.lef``                              abstract: outline, pins, obstructions  ``make inari_trg-abstract``
``inari_trg_slow.lib``, ``_typ.lib``,          timing models at 1.08 V 125 C,         ``make inari_trg-abstract``
``_fast.lib``                                  1.20 V 25 C and 1.32 V -40 C
``6_final.v``                                  routed netlist, tiles as instances     ``make inari_trg-final``
                                               of ``trg_tile``
``6_final.slow.spef``, ``6_final.fast.spef``   extracted parasitics of the top        ``make inari_trg-final``
``build/trg_tile/6_final.v`` and its            the tile's netlist and parasitics,     ``make trg_tile-final``
``.slow.spef`` and ``.fast.spef``              for flat timing
=============================================  =====================================  ================================

The constraints are ``constraints/inari_trg/func.sdc`` (normal operation)
and ``shift.sdc`` (scan shift), which both read ``top.sdc``. Port budgets
count from a register clock pin near the mean clock arrival of the top's own
registers, about 2.46 ns after ``clk_core`` at its pin at the slow corner
(1.13 ns for ``clk_cfg``).

The timing models leave out the block's path exceptions that have a
``-through`` or ``-to`` list. That makes them tighter than the block, never
looser. The reset ports ``rst_core_n`` and ``rst_cfg_n`` are timed by
``set_max_delay`` alone and have no port budget.

Test
====

Scan has eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, each of
two tile chains and a segment of top flip-flops, 1,961 to 1,963 flops long,
with lockup latches where a chain changes clock. ``scan_en`` and
``test_mode`` are held high while the chains shift. In ``test_mode`` the
reset synchronizers are bypassed. Both clocks then run from the tester clock.

Sign-off
========

Both levels pass the sign-off command (``runs/signoff_release.rst``).
Sign-off's DRC leaves the density rules out, and the block carries no fill.
The kit's density deck finds every metal of the top under its global
minimum (Metal1 30.6%, Metal2 to Metal5 12.7 to 19.6%, TopMetal1 16.9%,
TopMetal2 0%, against 35% and 25%), while Activ and GatPoly pass. The chip's
fill step must fill the block's area on Metal1 to TopMetal2
(``doc/verification.rst``, Layer density).
