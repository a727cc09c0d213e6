======================
Timing exceptions read
======================

Every exception of the constraints and every listed case of the sign-off
configurations was read once more against the RTL and the routed netlists
of ``f8e9b54`` (the layouts of sign-off 3). The table gives what was read for
each and what changed.

SRAM read-data capacitance
==========================

The flow platform's copy of the SRAM Liberty gives ``A_DOUT``
``max_capacitance : "6.4e-14"`` in a library whose capacitance unit is the
pF. The kit's own view in its reference libraries gives ``0.064``, that is
64 fF, at all three corners. The steps read these copies:

============  ===============================================  ===================
Step          SRAM Liberty read                                A_DOUT limit used
============  ===============================================  ===================
Synthesis     platform copy, slow corner                       none repaired
Layout        run-time copy of the platform's, without the     64 fF, set by the
              limit line (``flow/inari_trg/config.tcl``)        constraints
Sign-off      its own copy of each corner, the same text as    0.064 pF (64 fF)
              the kit's reference view
============  ===============================================  ===================

Sign-off's electrical check was run on the routed top with the macro-pin
entry taken out of the configuration. It passed at every corner and mode,
with the kit's limit::

    pass capacitance/func/slow_1p08V_125C: 0 pins over; worst
      u_ring.g_channel[3].g_bank[0].u_sram.u_macro/A_DOUT[47] 9.851 fF (at most 64)

The ``[[timing.macro_pin]]`` entry is removed, and the constraints' comment
now says that the 64 fF is the kit's own figure.

Other exceptions
================

=====================================  ======================================  =========================
Exception                              Read against                            Result
=====================================  ======================================  =========================
Reset bounds, top (``rst_core_n`` one  reset synchronizers and their test      comment said one period
clk_core period, ``rst_cfg_n`` half a  bypass in the RTL; the constraint       for both; now gives each
clk_cfg period, no hold)               values                                  bound as set
Reset bound, tile (half a period, no   tile reset synchronizer                 true
hold)
Crossings clk_cfg to clk_core          ``u_core_ctrl``: request synchronizer,  comment said every path
(request synchronizer, staging)        staging loads on ``stage_load`` (idle   ends in the register
                                       and synchronized request)               block; the clk_cfg side
                                                                               ends in the core
                                                                               control. Fixed
Crossings clk_core to clk_cfg          ``u_regs``: acknowledge synchronizer,   true; comment now says
(acknowledge synchronizer, read data)  ``cfg_rdata`` loads the snapshot only   "on the synchronized
                                       on the synchronized acknowledge         request or acknowledge"
Shadow values held                     ``shadow_write`` is gated by            true
(``[[crossing]]`` qualified)           ``commit_busy`` (pending, request,
                                       synchronized acknowledge)
Snapshot held (``[[crossing]]``        ``snapshot_load`` needs the request     true
qualified)                             high and the acknowledge low, so the
                                       snapshot stands until the request
                                       falls and rises again
Handshake synchronizers                two-flop ``trg_sync2`` in each          true
(``[[crossing]]`` synchroniser)        receiving domain
Scan lockups, outside shift            routed top: ``scan_lockup_<k>_0``       true
                                       latches on clk_core leaf nets,
                                       ``scan_lockup_<k>_1`` on the register
                                       block's clk_cfg nets; scan_en low
                                       keeps every flop on D
Reset crossings to the tiles           tile's own reset synchronizer and its   true
(``[[crossing]]`` other, func)         crossings check at the tile
Reset bypass in shift                  test_mode selects the port in the       true
(``[[crossing]]`` other)               synchronizers' bypass mux
Lockup latches (``[[allow]]``)         16 ``sg13g2_dllrq_1`` in the routed     true
                                       top, all named ``scan_lockup_*``
Unread write data 24 to 31             register map: the widest register (a    true
(``[[allow]]``)                        threshold) holds 24 bits
Scan ports (``[[inserted]]``)          scan swap after the floorplan, stitch   true
                                       after placement
=====================================  ======================================  =========================

No exception was found that covers a path its reason does not describe. The
two comments marked fixed were wrong in their words, not in the bounds that
they set, so no constraint value changed.
