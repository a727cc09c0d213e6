========================
Equivalence with the RTL
========================

Every netlist of the flow is proved equal to the RTL of its level by the
equivalence checker, with the make targets that ``tools/README.rst``
describes. The tile is proved flat. The top is proved with its four tiles as
black boxes and its eight SRAMs as library cells, both compared at their
pins. Registers are matched freely, and the netlist has to behave as the RTL
from every state that it can power up in.

The runs below were made on 2026-12-22 with four threads, on the netlists in
the build folder at that time: the tile synthesized at 21:08, placed at 21:32
and finished at 21:37, and the top synthesized and placed at 22:33 and
finished at 22:35. Cells are the instances of the netlist given to the
checker, without fill, decap and antenna cells. Registers are flops,
clock-gate latches and, at the final top, the 16 lockup latches of the scan
chains.

Results
=======

In the first set of proofs ``test_mode`` is held low, and from placement on
``scan_en`` too. The second set leaves ``test_mode`` free and turns the
control rule off.

=========  =======  ======  =========  =============  ============  ============
Level      Stage    Cells   Registers  Points         Held low (s)  Free (s)
=========  =======  ======  =========  =============  ============  ============
trg_tile   synth    29,965  3,249      5 outputs      13.1 pass     9.8 pass
trg_tile   place    31,859  3,249      5 outputs      12.1 pass     9.8 pass
trg_tile   final    33,030  3,249      1 output       16.4 pass     15.9 pass
inari_trg  synth    6,175   2,761      76 outputs,    1.0 pass      0.8 pass
                                       2,100 pins
inari_trg  place    9,218   2,761      76 outputs,    1.0 pass      0.6 pass
                                       2,100 pins
inari_trg  final    10,575  2,777      68 outputs,    1.1 pass      0.8 pass
                                       2,100 pins
=========  =======  ======  =========  =============  ============  ============

Each pass was confirmed by the checker's own certificate check. At the final
stage the eight scan outputs of the top and the four of the tile were taken
off both sides, since the RTL ties them low. Peak memory was 620 MB for the
tile and 150 MB for the top. The tile's final proof took 9.3 s in an earlier
run of the same netlist.

What is held and what is not proved
===================================

The placed and final netlists hold ``scan_en`` low, so the shift path is not
proved, only that scan insertion and stitching leave the functional logic
alone. The top's two clocks turn the glitch and crossing rule off there in
both sets, so a pulse on a clock or clear of the top is not looked for.

The first tile runs held nothing, or had no hints from synthesis, and did not
decide:

====  ====================================  ========  ===============================
Run   Job                                   Wall (s)  End
====  ====================================  ========  ===============================
1     no hints, nothing held                1,800     budget used up, 207 points open
2     hints, nothing held                   1,190     control hazard
3     hints, ``test_mode`` = 0              11.5      equivalent
4     no hints, ``test_mode`` = 0           600       budget used up, 93 points open
5     hints, nothing held, rule off         12.4      equivalent
====  ====================================  ========  ===============================

Run 2 ended on a control hazard: the clear of a register may pulse in the
netlist where it cannot in the RTL. The checker's own lines of these runs
are kept with its make include in ``tools/`` (``tools/README.rst`` lists
them). The clear in question is the
tile's internal reset, which the reset synchronizer (``trg_reset_sync``)
takes from ``rst_out_n = test_mode ? rst_in_n : stage2``. Synthesis builds
this mux of gates, and warns that its output may switch twice when the select
and an input switch together. The pulse can only occur while ``test_mode``
changes, which it never does in operation. The proofs with ``test_mode``
free show that the bypass is correct as logic, but a pulse on it is not
ruled out. Runs 1 and 4 show that the hints are needed, so the proofs
synthesize each level a second time to get them (27 s for the tile, 3 s for
the top).

Failing on a bad input
======================

Two netlists with one gate changed were put in place of the flow's with
``EQUIV_CANDIDATE``. Both targets failed with exit 1 and named the changed
cell as the suspect.

=============================  ===================================  ========  =================
Copy                           Change                               Wall (s)  End
=============================  ===================================  ========  =================
top synthesis netlist          ``u_readout._1262_`` and2 to or2     148.9     not equivalent
tile final netlist without     ``_361_`` nand2 to nor2              24.5      not equivalent
``scan_out``
=============================  ===================================  ========  =================

The top's change reached the address of a ring SRAM, and the tile's
``trig_local``. The checker's lines of both runs are kept in ``tools/``
beside those above.
