=====================================
Inari-TRG specification
=====================================

Inari-TRG is the impulse trigger of a four-channel radio detector. It takes
two 12-bit samples per channel in every ``clk_core`` cycle (150 MHz, so
300 MS/s), removes the ionospheric dispersion with a cascade of all-pass
sections, detects impulses on the envelope of each channel and raises
``trig_out`` when enough channels agree. The last 1,024 cycles of raw samples
are kept in ring buffers, frozen a programmed number of cycles after a hit and
read out on a 32-bit valid/ready port.

The design has two levels. ``trg_tile`` holds one channel's signal path and is
hardened once and placed four times. ``inari_trg`` holds the feeder, the ring
buffers, the coincidence, the readout and the register block. The kit is IHP
SG13G2. Timing figures are at the slow corner (1.08 V, 125 C) unless stated.

This document describes release 1.4, which is what ``rtl/`` and ``tb/``
hold. Release 1.1 adds two read-only registers to the register block,
``HIT_TIME`` and ``HIT_CHANNELS``, which keep the time and the voting
channels of the last accepted hit (Hit time and channels). Release 1.0 (tag
``v1.0``) lacks them and is otherwise the same. Release 1.2 adds groups of
spare cells to both levels and changes no function (Spare cells). Release
1.3 adds the read-only ``REVISION`` register (Revision), made from spare
cells of the 1.2 top by a change of metal and vias only (Metal-only fix).
Release 1.4 makes the register port wait for the core across a core reset
(Resets), and ``REVISION`` reads 0x00000104.

Releases 1.1 and 1.3 were made as ECOs on routed layouts, each from a patch to
the sources that ``eco/`` keeps (``release_1_1.patch``,
``release_1_3.patch``). Both patches are now merged into ``rtl/`` and ``tb/``.
Each released build still reads its own sources, which make derives from the
merged ones by taking the patches out again, newest first: the 1.3 copy lacks
the 1.4 change (``release_1_4.patch``), the 1.1 copy the 1.3 patch as well,
and the 1.0 copy all three. ``digests/sources.sha256`` holds the checksums of
these copies from the release 1.3 run, and ``make source-check`` compares
them. The testbench takes the ``REVISION`` value that the build must return
from ``+revision`` (0x00000104 for ``rtl/`` and ``tb/`` as they are,
0x00000103 for the 1.3 copy), and a run without it stops at time 0.

The reference model in ``model/`` implements every formula below bit for bit,
except the cycle count and the hit registers of release 1.1 and
``REVISION``, which only the testbench models. Where this document and the model disagree, the document is
corrected first.

Notation
========

A cycle is one ``clk_core`` period. Edge *t* is the rising ``clk_core`` edge
numbered *t*. "Register X holds V at edge t" means X loads V at edge *t*.
Integers are two's complement. ``>>`` is an arithmetic shift right (floor
division by a power of two). ``sat16(v)`` clamps *v* to -32,768 to 32,767.

Samples and pairs
=================

Channel *c* (0 to 3) arrives on ``smp_data[24c+23:24c]``. Bits ``[11:0]`` of a
channel are the even sample *x[2k]*, bits ``[23:12]`` the odd sample
*x[2k+1]*, both signed 12-bit. The two samples of one cycle form *pair k*.
The pins are captured by edge *t0* into the feeder's capture register.

Feeder
------

The feeder delays channel *c* by its alignment setting ``ALIGN_c`` (0 to 3
cycles) and drives the aligned pair to the tile and the ring buffer of that
channel. The *aligned pair of cycle t* is the content of the feeder's output
register at edge *t*. It is the pin pair captured at edge ``t - 2 - ALIGN_c``.
The tile's input register loads the aligned pair of cycle *t* at edge *t + 1*.

A change of ``ALIGN_c`` takes effect at the apply edge *E* of its commit (see
Coefficient change). The aligned pair of cycle *E* is the first one taken
with the new setting, so the tagged pair (the aligned pair of cycle *E - 1*)
still has the old alignment and the pair after it has the new one. Pairs are
then repeated or skipped once, which is expected. The latency measurement
uses ``ALIGN_c = 0``.

All-pass section
================

Each tile holds ``SECTIONS`` sections in cascade (``SECTIONS`` = 2, see
the synthesis record). Section *s* implements

    H(z) = (a2 + a1 z^-1 + z^-2) / (1 + a1 z^-1 + a2 z^-2)

with its own a1 and a2. Coefficients are 8-bit signed Q2.6. The integer
``A1`` (-128 to 127) stands for a1 = A1 / 64, and likewise ``A2``.

Number formats
--------------

Section words are 16-bit signed with two fractional bits relative to the
sample LSB. Section 1 takes ``X[n] = 4 * x[n]``. Section *s* > 1 takes the
output of section *s - 1*. All formulas are in integers.

=====  ==============================================  ==========  ============
Name   Definition                                      Width       Fraction
=====  ==============================================  ==========  ============
F[n]   ``A2*X[n] + A1*X[n-1] + 64*X[n-2]``             25 signed   6 bits
G[m]   ``64*F[m] - A1*F[m-1]``, m odd                  33 signed   12 bits
C0     ``A1*A1 - 64*A2`` (c0 = a1^2 - a2)              16 signed   Q4.12
C1     ``A1*A2`` (c1 = a1 a2)                          16 signed   Q4.12
Y[n]   section output                                  16 signed   same as X
=====  ==============================================  ==========  ============

F and G are exact. C0 lies in -8,128 to 24,576 and C1 in -16,256 to 16,384,
so both are exact in 16 bits. They are never rounded further.

Recursion
---------

For each pair (n = 2k even), from the previous pair Y[n-1], Y[n-2]:

    Y[n]   = sat16((-A1*Y[n-1] - A2*Y[n-2] + F[n]   + 32)   >> 6)

    Y[n+1] = sat16(( C0*Y[n-1] + C1*Y[n-2] + G[n+1] + 2048) >> 12)

Both words are rounded half up and saturated. Y[n+1] does not see the rounding
of Y[n], so the pair recursion has exactly the poles of H(z). The state (Y[n],
Y[n+1]) is two 16-bit registers, updated in one cycle. This is the loop that
sets the clock, and it carries no timing exception.

With A1 = A2 = 0 the section is a delay of two samples: Y[n] = X[n-2].

Section pipeline
----------------

A pair passes three registers in a section: the F register, the G register
and the loop register, which is the section's output. If the tile's input
register holds pair *k* at edge *T*, section *s* holds F of pair *k* at
``T + 3s - 2``, G at ``T + 3s - 1`` and Y of pair *k* at ``T + 3s``. An
impulse in pair *k* appears at the output of section *s* in pair *k + s*, at
edge ``T + 4s`` (four cycles a section at zero coefficients).

Hilbert transformer and envelope
================================

Let Y[n] be the last section's output. The 31-tap Hilbert transformer gives

    Q[n] = sat16((sum over k = 1, 3, ..., 15 of H_k * (Y[n-k] - Y[n+k]) + 2048) >> 12)

with the fixed Q.12 coefficients below (2 / (pi k) times the 33-point Hamming
window 0.54 + 0.46 cos(2 pi k / 32), rounded). The in-phase word is I[n] =
Y[n].

===  ====  ===  ===  ===  ===  ===  ===  ===
k    1     3    5    7    9    11   13   15
H_k  2585  802  415  235  130  67   32   15
===  ====  ===  ===  ===  ===  ===  ===  ===

The envelope keeps the upper 20 of 32 bits of the sum of squares:

    E[n] = (I[n]*I[n] + Q[n]*Q[n]) >> 12        (unsigned, 20 bits)

If the last section holds Y of pair *k* at edge *L*, the I and Q register
holds pair *k* at ``L + 10`` and the envelope register at ``L + 13``. Q[2k+1]
needs Y[2k+16], the even word of pair *k + 8*, which arrives at ``L + 8``.
That leaves two cycles for the adder tree. Words before the first pair after
reset count as zero.

Boxcar and compare
==================

    B[n] = E[n] + E[n-1] + ... + E[n-15]        (unsigned, 24 bits)

Values before the first pair after reset count as zero. A sample is over
threshold when ``B[n] > THR_c``, with the 24-bit threshold of the channel.
``trig_local`` for pair *k* is ``(B[2k] > THR) or (B[2k+1] > THR)``. It is
registered at the tile's output at ``L + 17``, four edges after the envelope
register. The largest threshold, 16,777,215, can never be exceeded, so it
turns the channel's trigger off.

Tile latency
------------

If the tile's input register holds pair *k* at edge *T*, ``trig_local`` for
pair *k* is at the tile output at edge ``T + 3*SECTIONS + 17``. This is the
tile's tag latency. The registers that verification compares hold pair *k* at
these edges:

=================================  =====================================
Register                           Holds pair *k* at edge
=================================  =====================================
Tile input register                *T*
F register of section *s*          ``T + 3s - 2``
G register of section *s*          ``T + 3s - 1``
Loop register of section *s*       ``T + 3s``
I and Q register                   ``T + 3*SECTIONS + 10``
Envelope register                  ``T + 3*SECTIONS + 13``
``trig_local``                     ``T + 3*SECTIONS + 17``
=================================  =====================================

After reset every data register of the tile is zero, the coefficient copies
are zero and the threshold copies are 16,777,215, so the outputs for the
first ``3*SECTIONS + 17`` edges are those of zero input.

Coefficient change
==================

A commit (see Register block) gives a new set: coefficients, thresholds,
alignments, delays, window, vote, channel mask, trigger enable and
post-trigger count. It takes effect at one tagged pair.

The core pulses ``apply_in`` to all four tiles in one cycle. The pair that
enters the tile's input register at the same edge as ``apply_in`` is the
tagged pair. The same edge is the *apply edge*, at which the feeder switches
``ALIGN_c``. Each stage loads its own copy of the new values at the edge at
which the tagged pair enters it: a section's F register, its G register and
its loop register each switch at the tagged pair, and the compare switches to
the new threshold for the tagged pair's two sums. The coincidence loads its
settings at the edge at which the tagged pair's ``trig_local`` enters the
top's ``trig_local`` register, ``3*SECTIONS + 18`` edges after the apply edge.

For the tagged pair *k*: F[2k] and F[2k+1] use the new A1 and A2 (applied to
X words from earlier pairs too), G[2k+1] uses the new A1 and the new F[2k],
and Y of pair *k* uses the new A1, A2, C0 and C1. Every earlier pair uses the
old set throughout. The reference model switches at the same pair.

The top drives ``coef_in`` and ``thr_in`` from staging registers that are
stable from at least two cycles before ``apply_in`` until the coincidence has
loaded the same set. A second commit cannot reload them earlier (see Commit
handshake).

Coincidence
===========

``trig_local`` of channel *c* is delayed by ``DELAY_c`` (0 to 31) cycles and
stretched to ``WINDOW`` (1 to 16) cycles: the stretched bit of cycle *t* is
high when the delayed bit was high in any of cycles ``t - WINDOW + 1`` to *t*.
The vote is high when at least ``VOTE_K`` (1 to 4) stretched bits of channels
enabled in ``CH_MASK`` are high.

A *hit* is a rising edge of the vote: the vote is high in a cycle and was low
in the cycle before. A vote that stays high makes one hit. A vote that is
already high when the ring becomes ready must fall and rise again to trigger.

With ``DELAY_c = 0``, a ``trig_local`` at the tile output at edge *u* gives a
hit whose ``trig_out`` is high after edge ``u + 4``: the top's input register,
the delay, the window and vote register and the ``trig_out`` register.

At the register level, with *l_c(t)* the top's ``trig_local`` register of
channel *c* at edge *t* (the tile output of edge *t - 1*):

* the delay register holds ``d_c(t) = l_c(t - 1 - DELAY_c)``,
* the vote register holds ``v(t) = 1`` when at least ``VOTE_K`` enabled
  channels have ``d_c`` high at one or more of the edges ``t - WINDOW`` to
  ``t - 1``,
* there is a hit at edge *t* when ``v(t - 1) = 1`` and ``v(t - 2) = 0``, and
  ``trig_out`` holds 1 at edge *t* when that hit is accepted.

Each of these registers uses the coincidence settings held before its edge.
The settings loaded at edge *t* therefore first act on the registers of edge
*t + 1*, and a hit at edge *t* is judged with ``TRIG_EN`` and ``PTC`` as they
stood before edge *t*. Values before reset count as zero.

A hit is *accepted* when the trigger is enabled (``TRIG_EN`` in the active
set), the ring is being written (state fill or ready, not post-trigger or
readout) and the whole event it would freeze holds pairs written since the
last core reset or re-arm (Ring buffers). An accepted hit pulses ``trig_out``
for one cycle, starts the post-trigger count, is counted in ``EVENTS`` and
loads ``HIT_TIME`` and ``HIT_CHANNELS``, all at the same edge. Every other hit
with ``TRIG_EN`` active is counted in ``LOST_HITS`` and changes nothing else.
Hits while ``TRIG_EN`` is off are not counted.

Trigger latency
===============

The trigger latency is ``t_trig - t0`` in cycles: *t0* is the edge that
captures the impulse at ``smp_data``, and ``trig_out`` is high after edge
*t_trig*. It is measured with zero coefficients, ``ALIGN_c = 0``,
``DELAY_c = 0``, ``WINDOW = 1``, ``VOTE_K = 1``, on a ring that is ready, with
the threshold at the largest value that the impulse still exceeds. The
requirement is at most 48 cycles.

The fixed pipeline gives ``24 + 4*SECTIONS`` cycles: two from the capture edge
to the feeder output, one to the tile's input register, four for each section
(three registers and the pair that the impulse moves), 17 through the
Hilbert transformer, envelope, boxcar and compare, and four through the
coincidence. To that we add the pairs from the one in which the impulse
leaves the last section to the first pair whose boxcar sum exceeds the
threshold. For a single even-sample impulse of amplitude 2,047 (4 x 2,047 =
8,188 in the section words) the largest sum is 31,100, reached first at the
odd sample seven after the impulse, when the 16-sample window spans the
impulse and the Hilbert taps 1 to 7 on both sides. That is three pairs, and
the threshold is 31,099.

============  ==============  =========================
SECTIONS      Threshold       Trigger latency (cycles)
============  ==============  =========================
1             31,099          31
2             31,099          35
3             31,099          39
============  ==============  =========================

The model computes these figures in its tests. The bench measures the same
case and reports ``FIGURE trigger_latency``.

Hit time and channels
=====================

The coincidence keeps, for software, the time of the last accepted hit in
``HIT_TIME`` and, in ``HIT_CHANNELS``, the enabled channels that were
stretched high when its vote rose. Both are new in release 1.1 and are read
through the status snapshot (Status).

Cycle count
-----------

The time base is a 32-bit count on ``clk_core``. Let *t1* be the first edge
at which the core is out of reset, which is also the edge that captures the
first samples after the reset. At the register level the count holds

    N(t1) = 1,    N(t) = (N(t - 1) + 1) mod 2^32 for every later edge *t*

so ``N(t) = (t - t1 + 1) mod 2^32``. The count steps at every edge, whatever
the settings, the ring and the register port do, and wraps to 0 once every
2^32 cycles (28.6 s). Only a core reset clears it, and it cannot be read by
itself. It is built from two 16-bit halves with the carry into the upper half
registered one edge ahead. From a core reset on that is not visible at the
register level, but it makes the step from 0x0000FFFF to 0x00010000 the one to
test.

A scan shift leaves both halves and the registered carry arbitrary. A carry
that disagrees with the lower half adds 0x10001 in one step or drops the carry
into the upper half, and the count keeps that offset. A core reset after scan
puts the count right, so every return from test mode to functional operation
must include one.

Hit registers
-------------

Let a hit be accepted at edge *t_trig* (Coincidence), so that
``v(t_trig - 1) = 1`` and ``v(t_trig - 2) = 0``, and let
``t_v = t_trig - 1`` be the edge at which the vote rose. At *t_trig*, the
edge at which ``EVENTS`` counts the hit and ``trig_out`` goes high:

* ``HIT_TIME`` holds ``N(t_v)``,
* bit *c* of ``HIT_CHANNELS`` holds 1 when channel *c* is enabled in
  ``CH_MASK`` and ``d_c`` is high at one or more of the edges
  ``t_v - WINDOW`` to ``t_v - 1``, and 0 otherwise.

Both registers therefore describe the edge at which the vote rose, one edge
before ``trig_out``. ``HIT_CHANNELS`` is the set of stretched, enabled bits
that the vote register counted at *t_v*, with the settings held before
*t_v*. It has at least ``VOTE_K`` bits set and may have more. With
``WINDOW`` above 1 it also lists channels whose ``trig_local`` arrived up to
``WINDOW - 1`` cycles before the one that completed the vote.

A refused hit (counted in ``LOST_HITS``) and a hit while ``TRIG_EN`` is off
leave both registers unchanged, so they keep the last accepted hit until the
next one. A re-arm does not change them. After a core reset both are 0 until
the first accepted hit. Every accepted hit sets at least one bit of
``HIT_CHANNELS``, so ``HIT_CHANNELS = 0`` means that no hit has been accepted
since the core reset. ``HIT_TIME = 0`` does not mean that, because the count
passes 0 at every wrap.

Offset from the sample pins
---------------------------

Software usually wants the cycle at which the impulse stood at the pins. We
call the pair of channel *c* whose ``trig_local`` completes the vote the
*triggering pair*, and let *t0* be the edge that captures it at
``smp_data``. The pipeline figures of the sections above give the edges at
which it passes the registers up to the vote:

=================================  ===============================================
Register                           Takes the triggering pair at edge
=================================  ===============================================
Feeder output register             ``t0 + 2 + ALIGN_c`` (Feeder)
Tile input register                ``t0 + 3 + ALIGN_c``
``trig_local`` at the tile output  ``t0 + 3*SECTIONS + 20 + ALIGN_c`` (Tile latency)
Top's ``trig_local`` register      ``t0 + 3*SECTIONS + 21 + ALIGN_c``
Delay register                     ``t0 + 3*SECTIONS + 22 + ALIGN_c + DELAY_c``
Vote register (*t_v*)              ``t0 + 3*SECTIONS + 23 + ALIGN_c + DELAY_c``
=================================  ===============================================

The count steps by one at each edge, so with no core reset in between

    HIT_TIME = (N(t0) + 23 + 3*SECTIONS + ALIGN_c + DELAY_c) mod 2^32

and ``trig_out`` goes high at the next edge, at which the count loads
``HIT_TIME + 1``. In the configuration of Trigger latency the triggering pair
is ``SECTIONS + 3`` pairs after the impulse (one pair through each section and
three to the boxcar crossing), so there ``HIT_TIME`` is the count of the
impulse's capture edge plus the trigger latency less one.

============  ==============================  ================================
SECTIONS      HIT_TIME - N(t0)                Trigger latency case, from the
                                              impulse's capture edge
============  ==============================  ================================
1             26 + ALIGN_c + DELAY_c          30
2             29 + ALIGN_c + DELAY_c          34
3             32 + ALIGN_c + DELAY_c          38
============  ==============================  ================================

For example, at ``SECTIONS = 2`` with ``ALIGN_c = 0`` and ``DELAY_c = 5``, a
triggering pair captured at the edge that loads N = 1,000 gives
``HIT_TIME = 1,034``, and ``trig_out`` is high after the edge that loads
1,035.

``ALIGN_c`` enters because the feeder's output holds the pin pair captured
``ALIGN_c`` cycles earlier than at zero alignment (Feeder). The offset is
therefore per channel. Software that turns ``HIT_TIME`` into a pin cycle
uses the alignment and delay of the channel whose pair completed the vote.
For any other channel in ``HIT_CHANNELS``, ``HIT_TIME - N(t0)`` of its pair
is its own offset or up to ``WINDOW - 1`` more.

Across a commit that changes ``ALIGN_c`` or ``DELAY_c`` a pair can be seen
twice or not at all. The relation then holds with the alignment with which
the feeder took the pair and the delay that the delay register used at edge
``t_v - 1``. The tagged pair, for example, has the old ``ALIGN_c`` and the
new ``DELAY_c``, because the feeder switches at the apply edge and the
coincidence only when the tagged pair's ``trig_local`` enters the top. A vote
raised by a commit through a new ``CH_MASK``, ``VOTE_K`` or ``WINDOW`` need
not have a completing pair, and every channel in ``HIT_CHANNELS`` is then at
its offset or up to ``WINDOW - 1`` more.

Ring buffers
============

Each channel has two 256 x 48 single-port SRAMs, banks 0 and 1. The ring
stores aligned pairs. Pair *j* written since the last core reset or re-arm
(j = 0, 1, 2, ...) goes to word ``w = j >> 1``, half ``j & 1``; a word holds
``{pair 2w+1, pair 2w}`` in bits ``[47:24]`` and ``[23:0]``. Word *w* goes to
bank ``w & 1`` at address ``(w >> 1) & 255``. A word is written once both its
pairs are gathered, so each macro writes once in four cycles. The two banks
hold 1,024 pairs.

Let *r* be the cycle of the first aligned pair written after a core reset or
re-arm. An accepted hit with ``trig_out`` high after edge *t_trig* freezes
the ring on the *event*: the 1,024 aligned pairs of cycles
``t_trig + PTC - 1023`` to ``t_trig + PTC`` of every channel, where ``PTC`` is
the post-trigger count (0 to 1,023). A hit is accepted only when
``t_trig + PTC - 1023 >= r``.

When the last pair of the event is the first half of a word, that pair is not
written to the SRAM. It stays in the channel's gathering register and is read
out last, and the oldest pair of the event is then the second half of its
word. Every event is therefore exactly 1,024 consecutive pairs.

After a core reset, *r* is the first cycle in which the core is out of reset.
After a readout, *r* is the cycle after the edge that transfers the event's
last word.

For example, with ``PTC = 512`` the first hit that can be accepted after a
re-arm at *r* has ``trig_out`` high after edge ``r + 511``. A hit at
``r + 50`` is counted in ``LOST_HITS``. The ``PTC`` of an event is the one in
force at its hit, and a later commit does not change it.

The ring control has four states, which ``STATUS`` reports:

=============  ==========================================================
State          Meaning
=============  ==========================================================
fill (0)       Pairs are written, and a hit now would not be accepted
ready (1)      Pairs are written, and a hit now would be accepted if
               ``TRIG_EN`` is set
post-trigger   An accepted hit is waiting for its last ``PTC`` pairs,
(2)            which are still written
readout (3)    The ring is frozen and the event is being read out
=============  ==========================================================

A snapshot at edge *t* shows the state in which a hit at edge *t* is judged.
That is post-trigger from ``t_trig + 1`` to ``t_trig + PTC + 1``, readout
from ``t_trig + PTC + 2`` to the edge that moves the event's last word, and
fill or ready from the edge after that.

Hits in the fill, post-trigger and readout states are refused.

Readout
=======

After the freeze the event is sent channel by channel (0 to 3), oldest pair
first, as 768 words per channel and 3,072 words in all. Four pairs p0 to p3
(p0 oldest, each ``{odd, even}`` as at the pins) make the 96 bits
``{p3, p2, p1, p0}``; word 0 is bits ``[31:0]``, word 1 ``[63:32]`` and
word 2 ``[95:64]``.

The first word is offered (``rd_valid`` high) at most 64 cycles after edge
``t_trig + PTC``, the edge at which the event's last pair is the feeder's
output. The exact delay is left to the design.

A word is transferred at each edge at which ``rd_valid`` and ``rd_ready`` are
both high. While ``rd_valid`` is high and ``rd_ready`` low, ``rd_valid``,
``rd_data`` and ``rd_first`` hold. ``rd_first`` is high with the first word of
each event only. A receiver that sees ``rd_first`` discards any unfinished
event. With ``rd_ready`` held high the event takes exactly 3,072 cycles from
its first word to its last, so ``rd_valid`` never drops inside an event while
``rd_ready`` is high. After the last word the ring is re-armed and
``rd_valid`` is low until the next event.

Register block
==============

The register port runs on ``clk_cfg``. The register map, access rules and the
handshake are given in the interface description. Writes go to shadow
registers in the ``clk_cfg`` domain. A write of 1 to ``COMMIT`` copies every
shadow value into ``clk_core`` staging registers through a request and
acknowledge handshake, and the staging set becomes the active set at the
apply edge.

Commit handshake
----------------

1. The ``clk_cfg`` side raises its request and holds every further shadow
   write and commit (no ``cfg_ack``) until the handshake is idle again.
2. The core synchronizes the request through two flip-flops. On the
   synchronized rising edge it loads all shadow values into staging in one
   cycle.
3. Three cycles after the load the core pulses ``apply_in`` only if the
   synchronized request is still high. Otherwise the staging set is dropped.
4. After ``apply_in`` the core waits until the coincidence has loaded the set
   (``3*SECTIONS + 18`` cycles), then raises its acknowledge. A dropped commit
   acknowledges at once. If the request fell while the tag was in flight (a
   ``clk_cfg`` reset), the core raises no acknowledge and is idle after the
   coincidence load.
5. The ``clk_cfg`` side drops its request on the synchronized acknowledge, and
   the core drops the acknowledge on the synchronized low request.

The core loads staging only when it is idle. It returns to idle when it sees
the request low after its acknowledge, or at the end of a flight whose
request fell. No second commit can therefore overwrite staging while a tag is
in flight, also after a ``clk_cfg`` reset.

Status
------

Status registers are captured in the core by a snapshot handshake of the same
kind: a read of a status register raises a request, the core copies
``STATUS``, ``LOST_HITS``, ``EVENTS``, ``HIT_TIME`` and ``HIT_CHANNELS`` into
snapshot registers at one edge and acknowledges, and the read returns the
addressed value. Release 1.0 copies only the first three.

``EVENTS``, ``HIT_TIME`` and ``HIT_CHANNELS`` load at the same edge (Hit time
and channels), and the ring state in ``STATUS`` leaves ready at that edge too.
One snapshot is therefore coherent: ``EVENTS`` counts exactly the hit whose
time and channels it holds. A snapshot taken at the edge of an accepted hit or
before it holds the previous hit with the previous count, and one taken at any
later edge holds the new hit with the new count. A read returns only the
addressed register, however, and each status read makes its own snapshot. The
interface description gives the sequence of reads that software uses to get a
coherent set.

Revision
--------

``REVISION`` (0x0009) returns the release of the layout, ``MAJOR`` in bits
[15:8] and ``MINOR`` in bits [7:0], 0x00000103 at release 1.3 and 0x00000104
at release 1.4. It is a constant of the read-data decode, read at once like
``ID``, and needs no snapshot. Releases 1.0 to 1.2 read 0 there. Each set
bit of the value is a read-data register whose next state has the term "read
accepted at 0x0009": ``cfg_rdata[0]``, ``[1]`` and ``[8]`` at 1.3, where the
term is made in metal from spare gates, and ``cfg_rdata[2]`` and ``[8]`` at
1.4, where the ECO takes it off bits 0 and 1 and adds it to bit 2. The term
is exactly

``request_q & ~cfg_ack & ~ack_delayed & ~status_wait & ~write_q & (address_q == 16'h0009)``

with ``cfg_ack`` the register block's own acknowledge register, ahead of the
top's gate (Resets), so a read is accepted as for ``ID``: a request that is not the tail of the
last one (the two edges after an acknowledge), no status read waiting, and no
write.

Resets
======

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain: ``u_core_reset`` on ``clk_core``,
``u_cfg_reset`` on ``clk_cfg`` and one in each tile. A third synchronizer in
the top, ``u_cfg_core_reset`` on ``clk_cfg``, gives the register block its
view of the core's reset (``cfg_core_rst_n``). Its input is the core's
synchronized reset (``core_rst_n``), so it is asserted at once with a core
reset and released at the second ``clk_cfg`` edge after the core has left
reset. ``test_mode`` bypasses all the synchronizers. Every flip-flop has a
reset. SRAM contents are not reset.

``rst_core_n`` alone clears the feeder, the tiles, the coincidence, the ring
control, the readout, the staging and active sets and the core side of both
handshakes. ``rd_valid``, ``rd_first`` and ``trig_out`` are low and samples
are ignored while it is asserted. The active set becomes zero coefficients,
maximum thresholds, zero alignments and delays, ``WINDOW = 1``,
``VOTE_K = 1``, ``CH_MASK = 0``, ``TRIG_EN = 0`` and ``PTC = 0``, so the
trigger is disarmed until the next commit. The reset also clears the cycle
count, ``HIT_TIME``, ``HIT_CHANNELS`` and the snapshot. The count restarts
with 1 at the first edge out of reset, and both hit registers read 0 until
the first hit accepted after that, which needs a commit first.

Each tile leaves reset through its own synchronizer, one edge before or
after the top at most. The boxcar sums of a tile's first eight pairs after a
core reset can therefore include one zero pair's envelope more or less than
the reference model gives. That envelope is not zero, because the Q taps of
a zero pair already see the first samples.

The ``clk_cfg`` side keeps its commit and status requests through a core
reset, and the core serves a request that is still high when it leaves reset
anew:

* a status request with a new snapshot, taken after the reset, so the
  counters and hit registers read as after reset (``HIT_TIME`` and
  ``HIT_CHANNELS`` 0),
* a commit request with a full new commit: the stage load from the shadow
  registers, the check, the apply, the flight, the coincidence load and the
  acknowledge.

The acknowledge synchronizer on the ``clk_cfg`` side is reset with that side
only, so an acknowledge that the core raised before the reset can still arrive
up to the third ``clk_cfg`` edge after it. A status read that the register
block completes on it is withdrawn at the port, as below. A commit handshake
that ends on it stays ended: the core raised it after the commit's coincidence
load or for a dropped commit, and the reset returns the active set to the safe
values as any core reset does. If the core still sees the request when it
leaves reset, it serves it anew while the ``clk_cfg`` side has already ended
the handshake, so requests held behind the commit can be answered before that
commit's coincidence load, and a status read can still show the safe set. A
commit whose acknowledge had not been raised ends only on the acknowledge of
the new commit.

A core reset withdraws a status read's answer at once. The top gates
``cfg_ack`` with ``core_ready | ~status_answer``. ``core_ready`` is a flop on
``clk_cfg`` that ``cfg_core_rst_n`` clears and that sets one edge after it is
released, so the gate is shut from the assertion of ``rst_core_n`` until the
third ``clk_cfg`` edge after the core has left reset. An acknowledge from
before the reset can end a read in the register block up to the third
``clk_cfg`` edge after the assertion, and always while the gate is shut.
``status_answer`` is ``status_wait`` delayed by one edge, so it is high with
every ``cfg_ack`` that answers a status read and low with every other. If
``rst_core_n`` is asserted after such a ``cfg_ack`` has risen but before the
transfer edge, ``cfg_ack`` falls at once and no transfer takes place. The
master keeps ``cfg_req`` high, and two edges later the port serves the same
request again as a new status read, which waits for the core. ``cfg_rdata`` is
not gated. It keeps the withdrawn value until the next edge and is zero after
it, so a reset that meets a transfer edge can stop the transfer or let it
through, but never tears the read data. The withdrawal is asynchronous. It
passes only through the clears of ``u_cfg_core_reset`` and ``core_ready``, so
it adds no timed path to the port, and the delay from ``rst_core_n`` to
``cfg_ack`` is given in the interface description (Resets at the ports).

From the assertion of ``rst_core_n`` until the core has left reset and
answered, status reads thus wait with ``cfg_ack`` low. A status read
completes with a snapshot taken before the reset if its transfer edge came
before the assertion, and with one taken after the reset otherwise. Shadow
accesses and ``COMMIT`` writes do not need the core and complete during a
core reset, and so does a request held behind a commit whose handshake ends
on an acknowledge from before the reset.

``rst_cfg_n`` alone clears the register port, the shadow registers (to the
same safe values) and the ``clk_cfg`` side of both handshakes. The core keeps
running on its active set. The cycle count, ``HIT_TIME``, ``HIT_CHANNELS`` and
the snapshot are core registers and keep their values, and a status read after
the reset returns them through a new snapshot. ``cfg_ack`` is low while it is
asserted. A commit whose request is dropped before step 3 is not applied. One
that has passed step 3 completes, and the core raises no acknowledge for it,
or drops one already raised.

Minimum reset length
--------------------

Each reset must be held low for at least four cycles of its own clock. Every
flip-flop clears as soon as its reset is asserted, so the length is set by
what has to be seen on the far side of a synchronizer, not by the flip-flops
themselves.

``rst_core_n``, 4 ``clk_core`` cycles (26.7 ns)
    The pin feeds five synchronizers, the top's and one in each tile, whose
    clocks arrive with the tree's skew. Four cycles hold every synchronizer
    through at least two of its own edges with the pin low, so each one
    clears as a full-width asynchronous clear with margin at both corners.
    The core side of both handshakes clears at once. The register port
    learns of the reset through the asynchronous assertion of
    ``u_cfg_core_reset``, so no ``clk_cfg`` edge has to occur during the
    reset, which can be shorter than one ``clk_cfg`` cycle.

``rst_cfg_n``, 4 ``clk_cfg`` cycles (160 ns)
    The reset drops the commit and snapshot requests. The core needs up to
    three ``clk_core`` cycles to see a dropped request through its
    synchronizer and one more to drop its acknowledge, about 27 ns. Holding
    the request low for 160 ns makes sure that the core has seen it low,
    so a commit caught before step 3 is dropped, and that the acknowledge
    is low before the ``clk_cfg`` side leaves reset. A request raised in the
    first cycle after the reset therefore never meets a stale acknowledge.

The bench applies each reset at exactly this length, alone and together.

Modes and clocks
================

========  ==========  ==========  =====================================
Mode      clk_core    clk_cfg     Case analysis
========  ==========  ==========  =====================================
func      6.667 ns    40 ns       ``scan_en = 0``, ``test_mode = 0``
shift     40 ns       40 ns       ``scan_en = 1``, ``test_mode = 1``
========  ==========  ==========  =====================================

The clocks are asynchronous. Setup uncertainty is 0.2 ns and hold uncertainty
0.05 ns on every clock in both modes. There are no divided or generated
clocks. ``clk_cfg`` may stop while ``cfg_req`` is low. The core runs on, and a
commit handshake under way completes when ``clk_cfg`` runs again.

Every crossing between the clocks is in the register block and the reset
synchronizers beside it: the commit and snapshot requests and acknowledges
through two-flop synchronizers, the core's reset through ``u_cfg_core_reset``,
and the shadow, staging and snapshot words as qualified buses that are stable
while the other side loads them. ``clk_core`` reaches the eight SRAM macros
about 1 ns ahead of the registers around them, which gives the one-cycle read
capture about 1 ns more margin and covers the macros' data input hold (about
1.1 ns at the slow corner) with little or no delay padding. The read is
captured in one cycle with no timing exception. Clock gates (behind a wrapper,
with ``scan_en`` as test enable) are placed only on registers that load
rarely: coefficients, shadow, staging and snapshot registers, ring write
gathering and the readout. The filters run every cycle and are not gated. Scan
is full: four chains in a tile, eight at the top's pins, each of two tile
chains and a segment of top flip-flops, with a lockup latch wherever a chain
changes clock.

Floorplan
=========

The table below is the plan. The outline that the synthesized RTL needs was
derived from the first synthesis and is fixed by the RTL freeze (RTL freeze,
below).

Utilization is defined per level. A tile's is its cells over its core area.
The top's is its own cells and the SRAMs over its core less the tile
footprints and the keep-out. Tiles at 68% and the top at 62%, at 1.6:1, give
4.0 to 4.1 mm2 for about 440,000 um2 of tile cells, 0.27 to 0.36 mm2 of top
cells and 0.567 mm2 of SRAM.

=====================  ====================================================
Item                   Plan
=====================  ====================================================
Outline                About 2,590 x 1,620 um (1.6:1)
SRAM block             South edge, from about 60 um off the west edge. Two
                       rows of four macros (596.48 x 118.78 um). The lower
                       row is mirrored so its pins face up, the upper row
                       faces down, and a logic row of about 140 um between
                       them holds write gathering, read capture and ring
                       control
Tile band              About 70 um above the SRAM block, carrying samples,
                       coefficient buses and trigger returns
Tiles                  Four, side by side above the band, about 555 x 1,165
                       um each, with 30 um channels. All tile pins are on
                       the tile's south edge
Feeder                 Strip along the west edge beside the band and the
                       SRAM rows, with the 96 sample pins
East band              At least 220 um wide. Staging registers, coincidence,
                       readout output stage, ``rd_`` and ``trig_out`` pins
Keep-out               200 x 200 um at the northeast corner, inside the east
                       band, with a placement blockage and Metal1 to Metal5
                       routing blockages
Register block         Southeast corner beside the SRAM block
=====================  ====================================================

The pins follow the neighbours. Samples are on the west edge next to the
digitizer, readout and trigger on the east edge towards the serializer, and
the register port, clocks, resets, ``scan_en``, ``test_mode`` and the scan
pins on the south edge at the register block.

Power
-----

Tiles route signals and supplies on Metal1 to Metal5, with Metal5 straps as
their supply pins. The top routes on Metal1 to TopMetal1 and leaves TopMetal2
to the chip. TopMetal1 straps run over the whole outline and drop onto the
tiles' Metal5 straps, and Metal5 stripes cross the SRAMs' Metal4 supply
pins. The 2.5% static IR drop is shared out as 1.0% inside a tile and 1.5%
in the top, because the two drops add.

RTL freeze
==========

The RTL is frozen at its last change, the register block's commit request
raised at the edge that transfers the ``COMMIT`` write. From the freeze on,
an RTL change needs a reason from a report, a review or a failing test, and
it is listed with that reason in the run records.

At the freeze the utilization targets and the 1.6:1 aspect give the outline
below. The tile's utilization is its cells over its core. The top's is its
own cells and the SRAMs over its core less the four tile footprints and the
keep-out. Cell areas are those at the floorplan, with scan flops and tie
cells, before placement adds repair buffers. The derivation is in the
floorplan description (The top outline).

=============  ===================  ==========  ======================  =================================  ===========
Level          Die (um)             Die (mm2)   Core (um)               Cells over area (um2)              Utilization
=============  ===================  ==========  ======================  =================================  ===========
``trg_tile``   577.44 x 1,205.82    0.696       569.76 x 1,198.26       462,979 over 682,721 (core)        67.8% (68)
``inari_trg``  2,566.00 x 1,603.75  4.115       2,557.92 x 1,595.16     771,609 over 1,256,926 (core less  61.4% (62)
                                                                        tiles and keep-out)
=============  ===================  ==========  ======================  =================================  ===========

The top's 771,609 um2 are 204,808 um2 of its own cells and 566,801 um2 of
SRAM (8 x 596.48 x 118.78 um). The area under them is the core of
4,080,292 um2 less four tile footprints (2,785,155 um2) and the part of the
200 x 200 um keep-out that lies inside the core, as the floorplan check
measures it from the rows. The width binds. Four tiles, three 7.7 um
channels, the margins and an east band of at least 220 um set it at
2,566 um, and 1.6:1 gives the height.

Spare cells
===========

Release 1.2 adds groups of unused cells to both routed levels, so that a
later logic fix can be made by changing metal and vias only. The groups go
onto sites that the released fill occupied. No released cell moves or
changes size, and the only new nets are the groups' tie nets.

Group
-----

The mix follows the cells that small fixes use. The release 1.1 patch is
one sample: its 486 gates and 109 registers (``eco_patch.log``) were 18%
flops, 25% AOI and OAI gates, 17% NAND and 18% NOR gates of two to four
inputs, 8% inverters, 7% AND and OR gates, 4% XOR and XNOR gates and 3%
buffers, with no multiplexer. Every group holds the cells below.

=====================  =====  ==========  =================================
Cell                   Count  Area (um2)  Use
=====================  =====  ==========  =================================
``sg13g2_inv_1``       2      10.9        inversion, polarity fixes
``sg13g2_nand2_1``     2      14.5        gating, decode
``sg13g2_nor2_1``      2      14.5        gating, decode
``sg13g2_a21oi_1``     1      9.1         AND-OR terms
``sg13g2_o21ai_1``     1      9.1         OR-AND terms
``sg13g2_a22oi_1``     1      10.9        two-way select, read-data terms
``sg13g2_mux2_1``      1      18.1        select
``sg13g2_xor2_1``      1      14.5        compare, parity
``sg13g2_xnor2_1``     1      14.5        compare
``sg13g2_buf_4``       1      14.5        a long net, or a fanout fix
``sg13g2_sdfrbpq_1``   2      127.0       a new register (scan flop with
                                          reset)
``sg13g2_tielo``       5      36.3        holds the inputs low
``sg13g2_tiehi``       1      7.3         holds the resets inactive
Group                  21     301.2
=====================  =====  ==========  =================================

Every input of a spare is held. Data, select, clock, scan-enable and scan
inputs are tied low, and the flops' active-low ``RESET_B`` is tied high.
A tie cell drives at most eight inputs, the library's fanout limit, so a
group needs five tie-low cells for its 36 low inputs. Outputs are left
open.

The spare flops are not clocked. Their ``CLK`` is tied low like the other
inputs, because a flop on a leaf of the released tree would load and lengthen a
released clock net and move the insertion delay of the registers beside
it, and would toggle for nothing. They are not on a scan chain either. A
fix that needs a register must wire ``CLK`` to the nearest leaf net of its
clock (``clk_core`` or ``clk_cfg``), ``RESET_B`` to that domain's
synchronized reset, and ``D`` to its logic. It must then check hold and the
new register's clock insertion against its neighbours, as release 1.1 did
for its registers, and either stitch the flop into a chain or list it as
unscanned.

Reach
-----

A group must lie close enough for a fix to reach it without failing
timing. A fix takes a signal to a spare and back, so it adds two wire legs
and the spare's own delay to a path. We let it do so on every path whose
setup slack at the slow corner lies above the lowest tenth of the level's
endpoints.

The slack is measured with the constraints of each level, which set the 5%
late derate on cell and net delays that sign-off requires. It therefore
already covers the released part of every path. The delay that the fix
adds is derated too, so the fix may spend the slack divided by 1.05. Of
that, 0.4 ns is kept for the spare itself (an ``o21ai_1`` with a 23 fF load
takes 0.37 ns), and the rest is split between the two legs.

Each leg is taken as driven by the weakest spare output, the ``o21ai_1``'s
rising edge, which takes 10.6 ns/pF at the slow corner. Its load is the
wire and the input pin at the far end. An average signal wire has
0.194 fF/um at the slow corner (the platform's 0.173 fF/um with the slow
corner's 1.12 scale). For the pin we take the largest input of any spare
kind in the kit's slow Liberty, the ``xor2_1``'s ``A`` at 5.41 fF, because
the first leg always ends on a spare.

==========  ============  =========  =======  ======  ======  =======
Level       Slack of the  Slack /    Per leg  Load    Wire    Reach
            lowest tenth  1.05 (ns)  (ns)     (fF)    (fF)    (um)
            (ns)
==========  ============  =========  =======  ======  ======  =======
Tile        1.058         1.008      0.304    28.7    23.2    119
Top         1.604         1.528      0.564    53.2    47.8    246
==========  ============  =========  =======  ======  ======  =======

For the tile, (1.058 / 1.05 - 0.4) / 2 = 0.304 ns a leg. At 10.6 ns/pF
that is a load of 28.7 fF, which leaves 23.2 fF of wire after the 5.41 fF
pin, or 119 um. The top works the same way from 1.604 ns. Without the
derate and the pin the reach was 160 um in the tile and 290 um at the top.
The derate alone takes it to 148 and 274 um, and the pin alone to 132 and
265 um.

The slacks come from the released routed tile and the release 1.1 top
(``flow/spare/slack_profile.tcl``). The reach is a Manhattan distance: no
point of a row should lie further than this from the nearest group's
centre. The group's own ``buf_4`` (1.1 ns/pF) drives a leg ten times as
long for the same delay.

The groups of release 1.2 were planned for 160 and 290 um and stay where
they are. Their largest distance from a row point is 157.4 um in the tile
and 288.9 um at the top, so they miss this reach by 38 and 43 um. A fix
that uses a group further away than the reach must be timed on its own
before it is accepted.

A second leg ends on a released cell, and some have larger inputs than any
spare. The repair's buffers and inverters on data nets go up to 21.6 fF
(``inv_8``), which leaves 37 um of wire in the tile. Such a leg must be
timed on its own, or driven by the group's ``buf_4``.

The placement below still uses 160 and 290 um, the reach of release 1.2.
Release 1.3 takes 246 um as the limit of each leg of its fix at the top.

Placement and count
-------------------

``scripts/spare_plan.py`` plans the groups from the released DEF. It
covers the free rows with a diamond lattice (a single line of centres in a
band narrower than the reach) at the reach less 10 um, which it keeps for
the group's own spread. Each group then takes free sites nearest its
centre, widest cells first. It leaves out the rows that the edge of a
placement region cuts (the tile's section regions), 5 um around each macro,
hard placement blockages, the keep-out with 1 um around it, and 1 um around
every clock wire and via on Metal1 and Metal2. A spare under a clock net's
lowest wires made the router move that net to reach the spare's pins. In a
first build of the top that lengthened a leaf from 592 to 652 um and broke
the clock slew limit. A flop needs
an unbroken gap of 35 sites, which is rare in the dense section regions, so
a group's flops can stand well away from its centre. The spare map gives
each group's largest cell distance and, for each cell, the largest distance
from a row point to the nearest spare of that cell.
A point that the groups' final centres leave out of reach gets a group of
its own.

At the top the groups stand in the logic regions only (feeder strip, SRAM
logic row, tile band, east band and register block). The SRAMs, the tile
footprints, the tile channels and the keep-out carry hard placement
blockages or macros, so no spare can stand there. The tile band has few
free sites, so the groups that serve it place many of their cells in the
SRAM logic row below.

==========  ======  =====  =================  ==============  ===================
Level       Groups  Cells  Share of released  Area (um2)      Routed utilization
                           cells                              (released)
==========  ======  =====  =================  ==============  ===================
Tile        22      462    1.4% of 33,033     6,626           72.8% (71.8%)
Top         21      441    3.8% of 11,655     6,325           66.2% (65.7%)
==========  ======  =====  =================  ==============  ===================

The floorplan utilization (68% and 62%) does not change, since spares are
placed after routing. The routed tile is 1.0 point fuller and the top 0.5
point, the top's counted as the floorplan counts it (own cells and SRAMs
over the core less the tiles and the keep-out). At the top
the share by count is above the 1 to 3% that we aimed for, because its
free rows are spread in long bands that each need their own line of
groups. By area it is 3.1% of the top's own cells (204,808 um2).

Names
-----

A spare is named ``spare_<level>_g<NN>_<kind>_<k>``, with level ``tile``
or ``top`` and kind ``inv``, ``nand``, ``nor``, ``aoi``, ``oai``,
``aoi22``, ``mux``, ``xor``, ``xnor``, ``buf``, ``dff``, ``tielo`` or
``tiehi``, and an index from 0 (for example ``spare_tile_g07_dff_1``). The tie nets are
``spare_<level>_g<NN>_lo_<k>`` and ``spare_<level>_g<NN>_hi_0``. The
spare map of each level (``spare_map.csv`` in the hand-off) lists every
group with its centre and every cell with its place.

Metal-only fix
--------------

A metal-only fix changes wires and vias and nothing else. Every cell, the
fill included, keeps its master and its place, so the chip is made again
from the released base layers and only the metal and via masks are cut
anew. Release 1.3 is the first such fix (Revision). It is made in these
steps.

1. The change is written as a patch to the sources (``eco/``), which the
   testbench and the equivalence check use. The same change is also written
   at the register boundary of the routed netlist as a small patch module
   (``eco/release_1_3_patch.sv``). Its inputs are released nets, either the
   outputs of released registers or existing nets whose function a
   committed script has proved over their whole support, and the released
   next-state nets of the changed registers. Its outputs are the new
   next-state nets. Reusing a released net saves spare gates.
2. Synthesis maps the patch module onto the spare groups' cells only
   (``sg13g2_inv_1``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``,
   ``a22oi_1``, ``mux2_1``, ``xor2_1``, ``xnor2_1``, ``buf_4`` and
   ``sdfrbpq_1``). Every other cell is barred.
3. ``scripts/metal_assign.py`` maps each patch cell onto a free spare of the
   same cell, the one nearest the pins it connects to. Every leg, from a
   released pin to a spare or from one spare to the next, must lie within
   the level's reach (Reach). The script fails when a kind runs out within
   reach.
4. The connections are made by database edits. A used spare's inputs leave
   their tie net and join the patch nets, and its output drives its net.
   An input that the patch does not use stays on its tie net. The changed
   register's ``D`` pin moves to the new next-state net, and the released
   next-state net then feeds the patch. Tie cells stay in place even where
   their net has no load left.
5. The router routes the changed nets within the level's own routing
   layers (Metal2 to TopMetal1 at the top, Metal1 for pin access) and may
   move released wires on those layers to make room. Vias Via1 to TopVia1
   may change too. TopMetal2 and TopVia2 belong to the chip and stay
   empty. All other layers, the front-end layers and ``Cont`` included,
   must stay as released, and so must the fill. Release 1.3 was routed so.
   The held-wire route (``flow/metal/held.tcl``, a trial beside 1.3) fixes
   every clock net and every net with wiring above a held layer, keeps the
   wiring of nets that only gained a pin, and cuts back that of nets that
   lost one to the pin's branch (``scripts/metal_held.py``). Only the
   layers up to the held layer can then change.
6. Antenna violations are cured without diodes, since a diode is a new cell
   and so a base-layer change. The router cures them with metal bridges
   (a jump to a higher layer near the gate), and the stage fails when any
   cell's name, master, place or orientation changes. A net that still breaks the rule gets other spares
   or another route.
7. Nothing is resized, buffered or repaired. Where a leg is too slow, the
   fix uses other spares or changes the patch.
8. The spare map after the fix marks each spare used or free, and gives the
   reach over the free spares, which the next fix can use.

The result is signed off against the 1.2 layout with the base layers,
pins, outline and placement kept (``signoff/inari_trg_metal.toml``), and
its netlist is proved equal to the resynthesized sources of the release.
A layer-by-layer comparison of the 1.2 and 1.3 GDS lists the masks that
differ and fails if a base layer differs.

The 1.3 fix needs no register, so no spare flop is clocked and the clock
tree stays as released. A later fix that takes a spare flop also moves
clock wires and must check the new register's clock insertion.

Reference model
===============

``model/trg_model.py`` implements every formula of this document bit for
bit but those of Hit time and channels, the tile at its ports cycle by cycle
and the top at the cycle level from the release of the core reset. The
register port is not modelled; a commit is given to the model as its set and
its apply edge. ``model/gen_vectors.py`` writes the vector files in
``tests/cases``. Each file says in its header how it was generated and what
each field means.

============================  ===============================================
File                          Contents
============================  ===============================================
``section_stable.vec``        One section, random stable pairs and commits
                              over mixed-amplitude words
``section_saturation.vec``    Full-scale words, poles near the unit circle
                              and any 8-bit codes, with saturation
``section_commit.vec``        Constant input with commits between (0, 0),
                              (32, 16) and other sets
``tile_sN_noise.vec``         Tile at ``SECTIONS`` = N: noise of changing
                              level, spikes, random sets and thresholds
``tile_sN_commit.vec``        Constant 1,000 with an impulse swept from 40
                              cycles before to 40 after each apply
``tile_sN_saturation.vec``    Full-scale square waves and high-Q sets
============================  ===============================================

A line of a section file gives the inputs that the section samples at the
next edge (``x_in``, ``tag_in``, ``coef_in``) and the outputs after the
line's edge (``y_out``, ``tag_out``), three lines after their inputs. A line
of a tile file gives the port inputs sampled at the next edge and
``trig_local`` after the line's edge, so ``trig_local`` comes
``3*SECTIONS + 18`` lines after its ``smp_in``.

Test plan
=========

The self-checking top-level testbench runs on RTL and on the routed netlist.
Each bench run below compares the ports with the reference model, cycle by
cycle for ``trig_out`` and word by word for the readout.

============================  =====================================================
Bench run                     Covers
============================  =====================================================
``latency``                   One even-sample impulse of 2,047 on a ready ring at
                              the configuration of Trigger latency, each channel
                              in turn. Reports ``FIGURE trigger_latency``
``workload``                  Sustained random traffic on all channels with
                              commits of random sets (delays, windows, votes,
                              masks, alignments, post-trigger counts of both
                              parities) and events checked pair by pair. Reports
                              ``FIGURE samples_per_cycle`` and gives the activity
                              for power
``readout``                   One event with ``rd_ready`` held high, 3,072 words
                              in 3,072 cycles. Reports ``FIGURE readout_cycles``
``backpressure``              Events read with random ``rd_ready``, data and
                              ``rd_first`` holding while it is low, hits while
                              frozen counted
``commit_sweep``              An impulse swept from 40 cycles before to 40 after
                              the apply, commits during a constant level and
                              during random traffic, bit-exact at the tagged pair
``pole_tone``                 A tone at the pole frequency (113 MHz) for
                              a1 = 91/64, a2 = 63/64, output level against the
                              model. Random bursts and steady tones with the
                              threshold at the model's sum and one below it, and
                              impulses and short bursts whose trigger turns on
                              one word at a rounding boundary of a section or of
                              the Hilbert transformer, ties included
``fill_rearm``                Hits around the acceptance boundary after a core
                              reset and after re-arms at several ``PTC``, a vote
                              already high when the ring becomes ready, and a core
                              reset during a readout followed by ``rd_first``
``resets``                    Each reset alone at its minimum length in traffic,
                              an access in the first cycle after each, a commit
                              across a core reset, both resets together and
                              overlapping at random lengths
``handshake_resets``          A ``clk_cfg`` reset in each core cycle of a commit
                              and of a status read with the active set all old or
                              all new, a commit after a partial configuration, and
                              back-to-back commits over traffic. Then each status
                              register read with ``rst_core_n`` asserted in each
                              ``clk_core`` cycle from the status request to the
                              transfer, at the minimum length and longer, which
                              fails on a ``cfg_ack`` while the core is in reset
                              or on a value that no snapshot held
``registers``                 Reset values, every field, unmapped addresses,
                              writes to read-only registers and ``COMMIT`` without
                              bit 0, and the safe values after a ``clk_cfg`` reset
``warmup``                    A commit written during a long core reset, and per
                              channel a burst from the first cycle after it, with
                              the threshold at the tagged pair's boxcar sum. Words
                              before the first pair after reset must count as zero
``hit_time`` (1.1)            Accepted hits over random VOTE_K, WINDOW, CH_MASK,
                              ALIGN_c and DELAY_c, each with HIT_TIME equal to the
                              count at the triggering pair's capture plus
                              23 + 3*SECTIONS + ALIGN_c + DELAY_c and HIT_CHANNELS
                              equal to the enabled channels stretched high when
                              the vote rose. Refused hits and a hit with TRIG_EN
                              off leave both unchanged. Reads in each ring state
                              and racing a hit, each reset alone, hits at counts
                              0xFFFF and 0x10000, and a WINDOW change that acts
                              only from the coincidence load
============================  =====================================================

The project's own scripts cover what the bench does not: a shift simulation
of mixed patterns through all eight top chains in both clock domains, and a
four-state simulation in which no control output is unknown after reset,
including a commit after a partial configuration and a check that
``rd_data`` is known whenever ``rd_valid`` is high. The model's tests
(``pytest model``) check the arithmetic on its own: the look-ahead sweep over
every stable coefficient pair, zero coefficients, rounding and saturation,
the tone at the pole with exact and rounded look-ahead coefficients, the
trigger latency, the acceptance rule, event contents and the absence of
overflow oscillation at zero input. The trial synthesis and placement of one
section, the placement runs of the tile and the top, and the per-section
loop report from the routed database cover the timing and floorplan
findings listed in the design review.
