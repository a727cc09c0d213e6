================================
Top placement: timing and SRAMs
================================

The top was placed at full size with the tile's abstract and its slow timing
view, scan flops swapped in and the 37 instantiated clock gates kept. Timing
is at the slow corner (slow_1p08V_125C) with 5% derates early and late,
0.2 ns setup and 0.05 ns hold uncertainty, ideal clocks and parasitics
estimated from the placement. The target at this stage is a worst setup
slack of -0.33 ns or better.

The final figures come from ``make inari_trg-place``. The earlier runs used
the same floorplan and placement scripts in a separate folder under
``build/inari_trg/``, without the shared section loop report, which then
stopped on a level that has no sections.

SRAM read data and the kit's Liberty
====================================

The first placement, still on a stand-in tile abstract of the planned size
before the tile's own views existed, ended with::

    [WARNING RSZ-9601] The capacitance limit, less the margin, is still not met at 384 driver(s),
    such as u_ring.g_channel\[0\].g_bank\[0\].u_sram.u_macro/A_DOUT[24].

All 384 read data pins were behind a repair buffer (``rebuffer*``) in front
of their capture flop. The flow platform's copy of the SRAM Liberty gives
A_DOUT ``max_capacitance : "6.4e-14"`` in a library whose unit is the pF, so
no wire can meet it, and every repair adds a buffer to the read path, which
is the critical one. The kit's own view (its reference libraries) gives
``max_capacitance : 0.064``, that is 64 fF. The flow now reads a run-time
copy of the platform's SRAM views without that line
(``flow/inari_trg/config.tcl``), and the constraints set the kit's own 64 fF
on those pins. The warning and the buffers are gone, and the worst setup
slack of that run went from 0.286 ns to 0.517 ns.

Which copy each step reads:

============  =============================================  ==============
Step          SRAM Liberty read                              A_DOUT limit
============  =============================================  ==============
Synthesis     platform copy, slow corner                     "6.4e-14" pF
                                                             (not repaired
                                                             in synthesis)
Layout        run-time copy of the platform's, line removed  64 fF from the
                                                             constraints
Sign-off      its own copy, equal to the kit's reference     0.064 pF
              view at each corner                            (64 fF)
============  =============================================  ==============

Sign-off's electrical check on the routed top, run without any macro-pin
entry, reads "at most 64" fF on these pins at every corner and passes
(worst ``A_DOUT[47]`` 9.85 fF at the slow corner). So sign-off needs no
listed macro-pin limit, and none is given.

Crossing bounds in synthesis
============================

The first synthesis of the top stopped with exit code 2 on eight warnings
that a constraint line could not be applied: the crossing bounds named flop pins by the flat netlist's names
(``u_core_ctrl.staged_*``), while synthesis still sees the hierarchy
(``u_core_ctrl/staged_*``), so every bound was dropped and the synthesizer
timed the shadow-to-staging paths as a 6.667 ns path (missed by 0.68 ns).
The constraints now look up each flop group under both spellings. Synthesis
then met its estimate with 0.21 ns to spare and exits 0.

Timing after placement
======================

With the tile's own abstract and the final outline (``inari_trg_outline``):

=====================================  ==========  ==========
Path                                   Setup (ns)  Hold (ns)
=====================================  ==========  ==========
Worst of the flow's constraints        0.598       -0.596
func mode                              0.599       -0.633
func mode, macro clocks 1 ns early     1.006       0.195
shift mode                             16.595      -0.633
SRAM read, ideal clocks                0.598
SRAM read, macro clocks 1 ns early     1.598
Into the SRAMs, ideal clocks           5.414       -0.596
Into the SRAMs, macro clocks 1 ns      4.414       0.404
early
``smp_data`` inputs                    3.266
``rd_ready``                           1.285
``cfg_*`` inputs                       23.404
=====================================  ==========  ==========

The top placed at 62.6% with 11,439 cells, and the tiles are derated 10%
(see below).

The worst setup path is an SRAM read. The macro's clock-to-output is
5.535 ns at the slow corner with the late derate, the capture flop's setup
0.334 ns, and the wire adds nothing, since every capture flop lies within
26 um of its data pin::

    0.000    0.000 ^ u_ring.g_channel[0].g_bank[1].u_sram.u_macro/A_CLK
    5.535    5.535 ^ u_ring.g_channel[0].g_bank[1].u_sram.u_macro/A_DOUT[5]
    0.000    5.535 ^ u_ring.g_channel[0].g_bank[1].capture[5]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
            -0.200   clock uncertainty
            -0.334   library setup time
             0.598   slack (MET)

The clock tree will take the macros' clocks about 1 ns ahead of the
registers around them. With ideal clocks we model that as a -1 ns latency
on the macros' clock pins and report both views
(``build/inari_trg/3_place.sram.rpt``). The read paths gain the nanosecond
(1.6 ns), the paths into the macros lose it in setup and keep 4.4 ns, and
the 1.1 ns input hold of the macros, which is the whole of the hold miss
here (-0.60 ns), turns into +0.40 ns. In func mode the whole design then
keeps 1.006 ns of setup and 0.195 ns of hold slack. So the one-cycle read needs no
exception and stays well above the 0.2 ns at which the plan falls back to
a two-cycle read. The placed figure does not yet show the tree's own skew
between macros and capture flops, which decides the final margin.

The worst input path is ``rd_ready`` (3.0 ns budget), with 1.3 ns left
through its skid buffer. The samples keep 3.3 ns, as their capture
registers sit at the west pins.

Early sign-off trial
====================

``signoff run --early`` was run on this placement with a trial configuration
of our own outside the repository, since the project's configuration names
a typical tile view that does not exist yet. The first trial passed
``constrained`` (19 of 19, the resets noted as bound by ``set_max_delay``
alone) and ``exceptions`` (3 of 3), and failed ``sdc`` on 5 of 21 items:

* ``input_delay`` and ``output_delay`` in shift for every port, and
  ``input_delay`` in func for ``scan_in``: the locked limits give port
  budgets in func only, so the configuration has to name the others;
* ``derate`` in both modes: "u_tile0, u_tile1, u_tile2 and 1 more: derated
  5%, with a typical view only (at least 10% each way)". This stayed with a
  distinct typical view and with operating conditions added to copies of the
  tile's views, so sign-off counts the tiles' extracted models as
  typical-only views whatever their corner.

The constraints now derate the tile cells 10% each way. With that, and with
port entries for ``scan_*`` in func and for every port in shift in the trial
configuration, the early run gives ``SIGNOFF PARTIAL`` with ``sdc`` 21 of
21. The typical tile view of that trial was a stand-in.

Not checked
===========

No clock tree, no routing and no extracted parasitics. The fast corner was
not timed. The scan chains were not stitched. The tile's timing view is that
of its placement, not of its routed layout. The power figures in the
floorplan document rest on the default activity.
