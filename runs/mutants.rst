================
Mutant survivors
================

The sign-off's mutants check draws one-bit changes of the RTL and runs the
top-level testbench on each. At sign-off 3 seven mutants of the draw over all
modules survived: four at the tile, which the top's testbench exercises where
it stands (``dut.u_tile0``), and three at the top. The tile caught 26 of 30
(86.7%) and the top 27 of 30 (90%). Each survivor was reproduced as a patched
copy of the RTL by ``tests/mutants/apply_mutant.tcl``, then either killed by
a new testbench run or put to the equivalence checker. The RTL and the draw
were not changed.

Survivors
=========

=========  ====  =======================================  ==========================  ========================
Level      No.   Mutant                                   Settled by                  Result
=========  ====  =======================================  ==========================  ========================
trg_tile   5     ``u_envelope.tag_line`` never reset      proof in the reset          proved
                 (``trg_envelope.sv:65``)                 environment, datapath
                                                          as black boxes
trg_tile   10    ``sample`` never reset                   proof of the top with       not proved, listed
                 (``trg_tile.sv:36``)                     the mutated tiles
trg_tile   19    bit 4 of a partial ``sum_odd``           proof, registers paired     proved
                 inverted, ``u_section[0]``
                 (``trg_section_loop.sv:166``)
trg_tile   21    bit 0 of a partial ``sum_odd`` stuck     proof, registers paired     proved
                 at 1, ``u_section[1]``
                 (``trg_section_loop.sv:167``)
inari_trg  16    bit 1 of ``warmup_count + 5'd1``         new run ``warmup``          killed
                 inverted, ``u_tile3``
                 (``trg_tile.sv:83``)
inari_trg  26    ``u_feeder.stage`` never reset           proof in the reset          proved, with the
                 (``trg_feeder.sv:26``)                   environment, tiles and      checker's caveat on
                                                          ring as black boxes         the reset rounds
inari_trg  32    ``!dropped`` stuck at 1 in the logic     none                        listed
                 of ``u_core_ctrl.apply``
                 (``trg_core_ctrl.sv:100``)
=========  ====  =======================================  ==========================  ========================

The warm-up count (16)
----------------------

After a core reset the tile holds its envelope register at zero until the
first pair after the reset reaches it, because words before the first pair
after reset count as zero. The mutant counts the 19 edges of the warm-up in
17, so the envelope also loads the two pairs before the first one. Their Q
words see the first pins through the Hilbert taps, so their envelope is a
few counts above zero when the pins carry a signal in the first cycles out
of reset. No run did that with a threshold that mattered, because the
thresholds stay at their maximum until a commit.

The new run ``warmup`` writes a commit during a 120-cycle core reset. It is
served as the core comes out and applies 6 cycles later, so the tagged pair
is the seventh after the reset. Each channel in turn gets a burst of two to
six random full-scale pairs from the first cycle out of reset, and a
threshold equal to the larger boxcar sum of the tagged pair. The burst is
searched so that the two words before the first pair, if they were counted,
would push that sum over the threshold, so the trigger must come from a
later pair. The run takes 1,906 cycles (0.02 s in Verilator).

The run first failed on the unmutated RTL. The bench model counted the
envelope of the words before the first pair after a core reset, which the
specification counts as zero, and expected the trigger a cycle early:

::

    BENCH FAIL 5320266 model0 cycle 669: trig_out is 0, expected 1

The model now counts those words as zero after a core reset
(``zero_below``). The channel probe, which starts from rest and not from a
reset, still counts them. With the model corrected every run passes on the
RTL, in the simulator and in the sign-off's bench, and the mutant fails:

::

    none warmup PASS
    top16 warmup FAIL: BENCH FAIL 11440572 model0 cycle 1587: trig_out is 1, expected 0

The new run also catches control mutants that had survived at the tile
(``u_reset_sync.stage1`` stuck at 1, ``u_envelope.primed`` inverted and
``warmup_count[4]`` stuck at 1).

The partial sums (19 and 21)
----------------------------

The odd word of the loop is ``sum_odd[27:12]``, saturated on bits 32 to 27.
The sum is built chunk by chunk, and the terms of chunk *j* are shifted by
3 *j*. Mutant 19 inverts bit 4 of the sum after chunk 3, where the terms
still to come (chunk 4 and the sign rows) are multiples of 4,096. Mutant 21
sets bit 0 of the sum after the first term of chunk 2, where the terms still
to come are multiples of 64. Neither change can carry into bit 12, so the
output word is the same for every input. Both were proved with the
registers paired one to one and ``test_mode`` held low, in 36 s (19) and
10 s (21) against the unmutated RTL.

Registers that are never reset (5, 10, 26)
------------------------------------------

These registers load from a register that is reset (``u_feeder.capture``
for 26, the feeder's output for 10), or from a tag that is zero in reset
(the Hilbert tag for 5), so a reset of the specification's minimum length
(four cycles, then two more in each synchronizer) flushes them and the
mutants act as the design from then on. A proof must also cover later
resets, because a reset shorter than the flush lets a stale value through.
On a small example the checker found exactly that, from a reset pulse
between two clock edges. The proofs therefore run the design inside
``tests/mutants/reset_env.sv``, which holds every reset for at least four
cycles of its clock after its pin rises, and start from a reset with every
register at any value.

For each mutant the mutated RTL is synthesized with hints, and the netlist
is proved against the mutated RTL (to show that it is the mutant) and
against the unmutated RTL. On the whole tile the second proof of 5 found no
relation between the registers within its budget. With the sections, the
Hilbert phases and the envelope's square rows as black boxes, which both
designs share and which the checker compares at their pins, it passed in
187 s. A proof with black boxes holds for any contents of the boxes, so it
holds for the tile.

The top has two clocks, and there the reset sequence counted no clock tick
until each clock was given its own reset rounds. Mutant 26, with the tiles,
the coincidence, the ring and the readout as black boxes, was then proved in
75 s, after a first attempt without the rounds was left undecided at
1,141 s. The checker notes for that setting that it does not compare what
happens in the reset rounds, and that a design which needs a longer reset
may pass. The environment holds the core reset for four more cycles after
the rounds, which is the specification's minimum, so we take the proof as
settling the mutant.

=======  ==============================  ===============  ==================
Mutant   Black boxes                     Against mutant   Against unmutated
=======  ==============================  ===============  ==================
5        none                            pass, 10 s       undecided, 1,106 s
5        sections, Hilbert phases,       pass, 1.5 s      pass, 187 s
         square rows
26       tiles                           pass, 0.6 s      undecided, 1,141 s
26       tiles, coincidence, ring,       pass, 0.6 s      pass, 75 s
         readout, with reset rounds
10       Hilbert phases, square rows,    pass, 30 s       undecided, 1,119 s
         coincidence, ring, readout,
         with reset rounds
=======  ==============================  ===============  ==================

The checker's verdict lines are kept in ``tools/mutant_equiv.txt``.

Mutant 10 differs at the tile's own ports: during reset ``sample`` loads
``smp_in``, so a tile whose input is not zero in its last reset cycle starts
with a word that is not zero, where the specification makes the first
outputs those of zero input. At the top the feeder's output register is
cleared by the same core reset and released at the same edge, so the tile
never sees such a word, and no testbench of the top can kill the mutant. Its
proof therefore has to take the whole top with the four mutated tiles, and
the sections cannot be black boxes there, because their input differs
between the mutant and the design for part of a cycle while the section is
in reset. That proof was left undecided at its budget, so the mutant stays
listed.

The dropped commit (32)
-----------------------

Mutant 32 changes ``apply`` only when the synchronized commit request falls
and rises again within the three cycles of the check. The request falls
only at a ``clk_cfg`` reset, and the register port then needs two
``clk_cfg`` edges after the reset before a ``COMMIT`` write can raise it
again (80 ns, 12 core cycles). No input sequence with the specified clocks
reaches the case, so no test can kill it. The checker takes the two clocks
as free of each other, so it cannot prove it either, and the mutant stays
listed.

Caught fractions
================

The sign-off's own proof replaces only the mutants that it proves within
about a minute, so 19 and 21 still count as survivors in its fraction.

=========  ==========  ===================  ===================
Level      Draw        Sign-off 3           After
=========  ==========  ===================  ===================
trg_tile   all         26 of 30 (86.7%)     26 of 30 (86.7%)
trg_tile   control     15 of 20 (75%)       18 of 20 (90%)
inari_trg  all         27 of 30 (90%)       28 of 30 (93.3%)
inari_trg  control     19 of 20 (95%)       19 of 20 (95%)
=========  ==========  ===================  ===================

The tile's survivors after are 5, 10, 19 and 21 (all) and 91 and 102
(control), and the top's are 26 and 32 (all) and 92 (control). The bench
and coverage run of the top passed, with all eleven runs and coverage of
100% of lines and 99.6% of branches.

Commands
========

::

    tclsh tests/mutants/apply_mutant.tcl top16 build/mutants_work/top16
    make -f tools/mutant_equiv.mk mutant-bench-none
    make -f tools/mutant_equiv.mk mutant-bench-top16
    make -f tools/mutant_equiv.mk mutant-equiv-tile5
    make -f tools/mutant_equiv.mk mutant-equiv-tile10
    make -f tools/mutant_equiv.mk mutant-equiv-tile19
    make -f tools/mutant_equiv.mk mutant-equiv-tile21
    make -f tools/mutant_equiv.mk mutant-equiv-top26
    signoff run signoff/inari_trg.toml --only bench,coverage --out build/mutants_work/bench_top -j 4
    signoff run signoff/inari_trg.toml --only mutants --out build/mutants_work/mutants_top -j 4
    signoff run signoff/trg_tile.toml --only mutants --out build/mutants_work/mutants_tile -j 4

Not checked
===========

The simulator runs of the mutants used one seed. ``tests/mutants/run_bench.sh``
builds the bench in Verilator on a mutated copy, but only the unmutated RTL
was run with it, on the ``resets`` run before ``warmup`` existed, since a
build takes about 11 minutes. The proofs of 5, 10 and 26 rest on black boxes
and on the reset environment, and 26 and 10 on the checker's reset rounds.
