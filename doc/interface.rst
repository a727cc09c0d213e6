=============================
Inari-TRG interface
=============================

This is what an integrator and a testbench see at the ports of ``inari_trg``
and ``trg_tile``. Behaviour behind the ports is in the specification. It
describes release 1.4, whose sources are ``rtl/`` and ``tb/``; the ports are
the same in every release, and the registers that differ are listed under
``REVISION`` below.

Top-level ports
===============

Budgets count from the mean clock arrival at the registers.

==============  ===  =====  ====  =========  ===============================
Port            Dir  Width  Edge  Clock      Budget
==============  ===  =====  ====  =========  ===============================
clk_core        in   1      S                6.667 ns
clk_cfg         in   1      S                40 ns, asynchronous to clk_core
rst_core_n      in   1      S     async      low for 4 clk_core cycles min
rst_cfg_n       in   1      S     async      low for 4 clk_cfg cycles min
smp_data        in   96     W     clk_core   input delay 2.7 ns
trig_out        out  1      E     clk_core   output delay 3.3 ns
rd_data         out  32     E     clk_core   output delay 3.3 ns
rd_valid        out  1      E     clk_core   output delay 3.3 ns
rd_first        out  1      E     clk_core   output delay 3.3 ns
rd_ready        in   1      E     clk_core   input delay 3.0 ns
cfg_req         in   1      S     clk_cfg    40% of the period
cfg_we          in   1      S     clk_cfg    40% of the period
cfg_addr        in   16     S     clk_cfg    40% of the period
cfg_wdata       in   32     S     clk_cfg    40% of the period
cfg_ack         out  1      S     clk_cfg    40% of the period
cfg_rdata       out  32     S     clk_cfg    40% of the period
scan_en         in   1      S     static
test_mode       in   1      S     static
scan_in         in   8      S     both       shift mode only
scan_out        out  8      S     both       shift mode only
==============  ===  =====  ====  =========  ===============================

``smp_data[24c+23:24c]`` is channel *c*, odd sample in ``[24c+23:24c+12]``.

Port timing
-----------

All ``clk_core`` ports are sampled or launched at the rising edge. A
testbench drives inputs after an edge, within the budgets above, and samples
outputs just before the next edge.

``smp_data``
    A new pair for every channel in every cycle, with no valid signal. The
    pair present before edge *t0* is captured at *t0*. Samples captured
    while ``rst_core_n`` is asserted are ignored and the pipeline behind
    them is zero.

``trig_out``
    High for exactly one cycle, after edge *t_trig*, for each accepted hit.
    It goes high ``24 + 4*SECTIONS`` cycles plus the boxcar's crossing after
    the capture of the impulse at zero coefficients, alignment and delay
    (35 cycles for one impulse of 2,047 at ``SECTIONS = 2``).

``rd_data``, ``rd_valid``, ``rd_first``, ``rd_ready``
    A word moves at each edge at which ``rd_valid`` and ``rd_ready`` are
    both high, with ``rd_ready`` sampled at that edge. While ``rd_valid``
    is high and ``rd_ready`` low, ``rd_valid``, ``rd_data`` and
    ``rd_first`` hold. The next word may be offered right after the edge
    that moved the previous one. ``rd_first`` is high with word 0 of every
    event and never otherwise. An event is 3,072 words, channel 0 first,
    and with ``rd_ready`` held high they move at 3,072 consecutive edges.
    The first word is offered at most 64 cycles after edge
    ``t_trig + PTC``. A core reset can cut an event short. The receiver
    then discards the unfinished event when it sees the next ``rd_first``.
    ``rd_data`` is known whenever ``rd_valid`` is high, and is of no
    meaning while it is low.

Word format of the readout
--------------------------

An event is 768 words of each channel in channel order, each channel's 1,024
pairs oldest first. Four consecutive pairs p0 (oldest) to p3, each
``{odd[11:0], even[11:0]}``, fill three words:

======  ===========================================================
Word    Bits
======  ===========================================================
0       ``{p1[7:0], p0[23:0]}``
1       ``{p2[15:0], p1[23:8]}``
2       ``{p3[23:0], p2[23:16]}``
======  ===========================================================

For example, pairs 0x000001, 0x000002, 0x000003 and 0x000004 give the words
0x02000001, 0x00030000 and 0x00000400.

Tile ports (trg_tile)
=====================

All on the south edge. Data and control inputs and ``trig_local`` are
registered at the tile boundary. ``rst_core_n``, ``test_mode`` and
``scan_en`` are not.

==========  ===  ==============  =========================================
Port        Dir  Width           Notes
==========  ===  ==============  =========================================
clk_core    in   1
rst_core_n  in   1               asynchronous assert, own synchronizer
test_mode   in   1               static, bypasses the synchronizer
smp_in      in   24              {odd, even}
coef_in     in   16 x SECTIONS   section s (0-based) at [16s+15:16s] = {A2, A1}
thr_in      in   24              threshold on the 16-sample sum
apply_in    in   1               tags the pair beside it
trig_local  out  1
scan_en     in   1
scan_in     in   4
scan_out    out  4               tied low in the RTL until stitching
==========  ===  ==============  =========================================

The tile's boundary registers sample ``smp_in``, ``coef_in``, ``thr_in`` and
``apply_in`` at every edge. The pair sampled at edge *T* is the tile's pair
at *T*, and its ``trig_local`` is at the output after edge
``T + 3*SECTIONS + 17``. ``apply_in`` high at edge *T* tags the pair sampled
at the same edge, and the new set is taken from ``coef_in`` and ``thr_in``.
``apply_in`` may be high at consecutive edges, and each tags its pair. The
driver must hold both buses stable from two edges before the apply edge
until ``3*SECTIONS + 18`` edges after it, and may change them at any other
time. After ``rst_core_n`` the tile runs with zero coefficients and the
threshold at 16,777,215, so ``trig_local`` stays low until the first apply.
The tile's first pair after reset is the one sampled at the third edge
after ``rst_core_n`` rises (the first in ``test_mode``). The section and
tile vector files in ``tests/cases`` follow these rules, and their headers
give the line format.

Register port
=============

A transfer completes at each ``clk_cfg`` edge at which ``cfg_req`` and
``cfg_ack`` are both high. The master holds ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` from the cycle it raises ``cfg_req`` until that edge.
``cfg_ack`` is high for one cycle at a time and only while ``cfg_req`` is
high. ``cfg_rdata`` is valid with ``cfg_ack`` on a read and zero otherwise,
except in the cycle of a status read's answer that a core reset withdrew
(Resets at the ports).
The master may keep ``cfg_req`` high after a transfer, and the next request
then starts in the following cycle.

A write transfer looks like this in words. The master drives ``cfg_we`` high
with the address and data and raises ``cfg_req`` after an edge. The block
raises ``cfg_ack`` after a later edge (one or more cycles on). At the next
edge both are high and the write is done. The master then drops ``cfg_req``
or presents the next request, and ``cfg_ack`` is low again after that edge. A
read is the same with ``cfg_we`` low, and ``cfg_rdata`` is sampled at the
transfer edge.

The number of cycles to ``cfg_ack`` is not fixed. A request that does not wait
completes at the third ``clk_cfg`` edge after it is presented, that is after
``cfg_req`` rises or after the previous transfer edge when ``cfg_req`` stays
high. While the ``rst_cfg_n`` synchronizer releases, this can be up to two
edges later. Status reads and requests held behind a commit go through the
handshakes below. With the core out of reset, a status read or a request held
behind a commit is answered within 32 ``clk_cfg`` cycles, which a testbench
may use as its time-out.

Commit as seen at the port
--------------------------

A write of 1 to ``COMMIT[0]`` completes like any write and raises the commit
request. From then on every further shadow write and ``COMMIT`` write, and
every status read, is held (no ``cfg_ack``) until the commit handshake is
idle again. Reads of shadow registers, ``ID``, ``REVISION``, ``COMMIT``
and unmapped addresses do not wait. A write of 0 to ``COMMIT[0]`` starts no
commit, and waits like any ``COMMIT`` write while a commit is in flight.

The set that a commit applies is the shadow contents at the ``COMMIT``
transfer, since no shadow write can land after it until the handshake is idle.
The apply edge is not visible at the ports. It follows the ``COMMIT`` transfer
through the request synchronizer, the load into staging and the three-cycle
check, at the sixth ``clk_core`` edge after the first one that follows the
transfer, or the seventh when the request synchronizer takes an extra edge.
For a commit served when the core leaves reset, the count starts at *t1*, the
first edge at which the core is out of reset. The coincidence then takes
``3*SECTIONS + 18`` more. A testbench that compares the data path bit for bit
across a commit takes the apply edge from the tiles' ``apply_in``.

Addresses are word addresses. An unmapped address is acknowledged, a write to
it is ignored and a read returns zero. Reserved bits read zero.

Register map
============

=================  ============  ====  ==========  ==========================================
Address            Name          Acc.  Reset       Fields
=================  ============  ====  ==========  ==========================================
0x0000             ID            RO    0x545247nn  [7:0] SECTIONS, [31:8] 0x545247
0x0001             CONTROL       RW    0x00000000  [0] TRIG_EN, [7:4] CH_MASK (bit 4 + c
                                                   for channel c), [9:8] VOTE_K - 1,
                                                   [19:16] WINDOW - 1
0x0002             POSTTRIG      RW    0x00000000  [9:0] PTC
0x0003             COMMIT        WO    \-          write [0] = 1 starts a commit; reads 0
0x0004             STATUS        RO    0x00000000  [1:0] ring state (0 fill, 1 ready,
                                                   2 post-trigger, 3 readout),
                                                   [2] TRIG_EN active
0x0005             LOST_HITS     RO    0x00000000  [15:0] refused hits, saturating
0x0006             EVENTS        RO    0x00000000  [15:0] accepted hits, wrapping
0x0007             HIT_TIME      RO    0x00000000  [31:0] cycle count at the edge at which
                                                   the last accepted hit's vote rose
0x0008             HIT_CHANNELS  RO    0x00000000  [3:0] enabled channels stretched high
                                                   in that vote, bit c for channel c
0x0009             REVISION      RO    0x00000104  [7:0] MINOR, [15:8] MAJOR of the release
0x0010 + c         ALIGN         RW    0x00000000  [1:0] ALIGN_c
0x0014 + c         DELAY         RW    0x00000000  [4:0] DELAY_c
0x0018 + c         THR           RW    0x00FFFFFF  [23:0] THR_c
0x0020 + 4c + s    COEF          RW    0x00000000  [7:0] A1, [15:8] A2 of section s
                                                   (0-based) of channel c
=================  ============  ====  ==========  ==========================================

*c* is the channel (0 to 3) and *s* the section (0 to 2). A ``COEF`` address
with ``s >= SECTIONS`` is unmapped. RW registers are shadow registers: a read
returns the shadow value, which is active only after a commit. Shadow
registers reset to the safe values in the table when ``rst_cfg_n`` is
asserted. A write to an RO register is acknowledged and ignored.

``STATUS``, ``LOST_HITS``, ``EVENTS``, ``HIT_TIME`` and ``HIT_CHANNELS`` are
the status registers, read through a snapshot of the core. A read of any of
the five copies all five at one core edge and returns the addressed one, so
two reads give values from two different snapshots. Counters and hit
registers clear on a core reset only. ``LOST_HITS`` stops at 0xFFFF and
``EVENTS`` wraps to 0. ``STATUS[2]`` is ``TRIG_EN`` of the set that the
coincidence uses.

``HIT_TIME`` and ``HIT_CHANNELS`` describe the last accepted hit at the edge
at which its vote rose. ``HIT_TIME`` is the core's cycle count, which loads 1
at the edge that takes the first samples after a core reset. The specification
defines both registers and gives the offset from the capture of the triggering
pair at ``smp_data`` (Hit time and channels). Both read 0 until the first hit
accepted after a core reset. An accepted hit always sets at least one bit of
``HIT_CHANNELS``, so a 0 there means that none has been accepted since the
core reset. Refused hits and hits while ``TRIG_EN`` is off leave both
registers unchanged.

One snapshot is coherent, with ``EVENTS`` counting exactly the hit whose time
and channels it holds, but each read takes a snapshot of its own. To read a
coherent set, software reads ``EVENTS``, ``HIT_TIME``, ``HIT_CHANNELS`` and
``EVENTS`` again, with no commit written between the first and the last read.
It uses the set only when all of these hold:

* the two ``EVENTS`` values are equal,
* ``EVENTS`` and ``HIT_CHANNELS`` are not 0,
* the four reads finished within 1.3 s of the first one.

When the two ``EVENTS`` values differ, a hit was accepted between the reads,
and the sequence is repeated. ``HIT_CHANNELS = 0`` means that no hit has been
accepted since the core reset, so there is nothing to read yet.

Equal ``EVENTS`` values prove that no hit came between the reads only while
``EVENTS`` cannot come round to the same value, which takes 65,536 accepted
hits. The ring accepts no hit until the previous event is read out, which
bounds the rate. After a hit at ``t_trig`` with post-trigger count ``PTC``, the
first word is offered after edge ``t_trig + PTC`` at the earliest, the 3,072
words take at least 3,072 edges, and the ring is written again from the cycle
after the last word. The next hit, with post-trigger count ``PTC'``, is
accepted no earlier than ``1,023 - PTC'`` cycles after that (specification,
Ring buffers). Two accepted hits are therefore at least
``PTC + 3,073 + 1,023 - PTC'`` cycles apart. That is 4,096 cycles while
``PTC`` stays the same, and 3,073 cycles when a commit during the readout
raises ``PTC`` from 0 to 1,023. Backpressure on ``rd_ready`` only lengthens
it. The 65,536 hits then span at least 65,535 x 3,073 = 201,389,055 cycles,
1.34 s at 150 MHz. A driver that can be preempted for longer than 1.3 s
between its first and last read times the sequence and repeats it when the
limit is passed.

Software cannot see a core reset, and the checks above make that unnecessary.
A core reset turns the trigger off until the next commit, and no commit is
written during the sequence, so after a reset ``EVENTS`` stays 0 and the last
read differs from the first unless the first also read 0. ``EVENTS`` also
reads 0 after 65,536 hits, and a reset between the third and fourth read
would then go unseen, which is why a set with ``EVENTS = 0`` is discarded.
The next hit gives a usable set.

``REVISION`` holds the release of the layout: ``MAJOR`` 1 and ``MINOR`` 4
at release 1.4, so 0x00000104. It is a constant, served at once like ``ID``,
also while a commit or a status read is in flight and while the core is in
reset, and a commit or status handshake that is not yet idle does not
hold it. ``REVISION`` is decoded on all 16 address bits, so no other
address returns it: 0x000A to 0x000F stay unmapped, and an address that
differs from 0x0009 in a bit of [15:4] reads what the map gives there
(0x0019 is ``THR_1``, 0x0029 a ``COEF`` register, the others are
unmapped). A write to 0x0009 is acknowledged and ignored. ``MAJOR`` and
``MINOR`` are binary, so a release 1.10 would read 0x0000010A. A later
release that changes the layout gives ``REVISION`` its own number, for
example 0x00000105.

Software tells the releases apart as follows. ``ID`` is the same in every
release.

=======  ===============  ==========================  ====================================
Release  ``REVISION``     ``HIT_CHANNELS`` after a    Difference seen by software
                          first accepted hit
=======  ===============  ==========================  ====================================
1.0      0 (unmapped)     0 (unmapped)                \-
1.1      0 (unmapped)     not 0                       hit registers
1.2      0 (unmapped)     not 0                       none
1.3      0x00000103       not 0                       ``REVISION``
1.4      0x00000104       not 0                       ``REVISION``, and the register port
                                                      across a core reset, which a driver
                                                      does not see in normal use
=======  ===============  ==========================  ====================================

A driver reads ``REVISION`` first. A value other than 0 is the release.
With 0, the chip is 1.0, 1.1 or 1.2, and ``HIT_CHANNELS`` tells 1.0 from
the other two once a hit has been accepted. Until then the driver treats
the hit registers as absent. Releases 1.1 and 1.2 have the
same function and registers (1.2 only adds unused spare cells), so software
has no need to tell them apart.

Release 1.0 lacks ``HIT_TIME`` and ``HIT_CHANNELS``. There 0x0007 and 0x0008
are unmapped and read 0 at once, also while a commit is in flight or the core
is in reset, and the snapshot holds only the other three registers. ``ID``
returns the same value in both releases, so the release is not visible in
``ID``. Once a hit has been accepted, ``HIT_CHANNELS`` tells them apart:
1.1 returns at least one channel and 1.0 returns 0.

Resets at the ports
===================

==========================  ================================================
Port                        While ``rst_core_n`` is asserted
==========================  ================================================
``trig_out``                Low
``rd_valid``, ``rd_first``  Low
``smp_data``                Ignored
Register port               Shadow accesses and ``COMMIT`` writes complete.
                            Status reads wait with ``cfg_ack`` low until
                            the core has left reset and answered, and
                            requests held behind a commit wait while its
                            handshake is under way (Requests that meet)
==========================  ================================================

A status read's ``cfg_ack`` that is high when ``rst_core_n`` is asserted
falls at once, and the read is served again after the reset. ``cfg_rdata``
keeps the withdrawn value until the next ``clk_cfg`` edge. The fall is
asynchronous and comes up to 6.4 ns after the assertion at the slow corner
(2.4 ns at the fast corner, ``make inari_trg_fix-fall``). A reset asserted
that close before a transfer edge can stop the transfer or let it through
with the values from before the reset, and a master that samples
``cfg_ack`` in that window must allow for a metastable sample.

While ``rst_cfg_n`` is asserted ``cfg_ack`` and ``cfg_rdata`` are low and the
core keeps running on its active set. Each reset is held for at least four
cycles of its own clock. The first request after a reset may be raised in the
first cycle after ``rst_cfg_n`` rises. The core takes samples from the first
edge after its reset is released through its two-flop synchronizer (the next
edge in ``test_mode``), and that edge's cycle is the ring's *r*.

Requests that meet
==================

==========================================  =======================================
Case                                        Outcome
==========================================  =======================================
Shadow write or COMMIT while a commit is    Held: no ``cfg_ack`` until the commit
in flight                                   handshake is idle again, then served
Status read while a commit is in flight     Served after the commit handshake
Shadow, ID, REVISION or unmapped read       Served at once
while a commit is in flight
Write to ID, REVISION, another RO register  Acknowledged at once and ignored
or an unmapped address while a commit is
in flight
Any access needing the core while           Held until the core has left reset and
``rst_core_n`` is asserted                  answered
Shadow write in the same cycle as a         Cannot happen: one request at a time
commit
Shadow write before COMMIT                  Part of that commit's set
Shadow write after COMMIT                   Held, so part of the next commit only
Second COMMIT after the first is idle       A new set with a new tag. The first
                                            set is in force from its own tag on
``rst_cfg_n`` during a commit, before       Commit dropped whole, the active set
the core's three-cycle check                stays old
``rst_cfg_n`` during a commit, after the    Commit completes with the staged set.
check                                       The core raises no acknowledge for it,
                                            or drops one already raised
``rst_core_n`` during a commit              Active set reset to the safe values. A
                                            request still high when the core
                                            leaves reset is served as a new commit.
                                            If the ``clk_cfg`` side already holds
                                            the acknowledge from before the reset,
                                            it ends the handshake while the core
                                            serves the request anew. Requests held
                                            behind the commit can then be answered
                                            before that commit's coincidence load,
                                            and a status read can still show the
                                            safe set
Status snapshot in the cycle of an          Order free: the snapshot holds the
accepted hit                                previous hit's ``HIT_TIME`` and
                                            ``HIT_CHANNELS`` with the old
                                            ``EVENTS``, or this hit's with the new
                                            ``EVENTS``, never a mix. The next
                                            snapshot holds this hit
Status snapshot in the cycle of a refused   Order free: ``LOST_HITS`` may or may
hit                                         not include it. ``EVENTS`` and the hit
                                            registers are the same either way
Reads of ``EVENTS`` and ``HIT_TIME`` with   Two snapshots, which can belong to
an accepted hit between them                different hits. Software reads
                                            ``EVENTS`` again (Register map)
``rst_cfg_n`` during a status read          No ``cfg_ack``. The core may or may not
                                            take its snapshot, the hit registers
                                            are unchanged, and the next read takes
                                            a new snapshot
``rst_core_n`` during a status read         No transfer while the core is in reset.
                                            A read whose transfer edge comes before
                                            the assertion returns values from
                                            before the reset, and any other
                                            completes with a snapshot taken after
                                            it (counters and hit registers as after
                                            reset, ``HIT_TIME`` and
                                            ``HIT_CHANNELS`` 0). An answer already
                                            raised is withdrawn: ``cfg_ack`` falls
                                            at once, the master keeps ``cfg_req``
                                            high, and two edges later the port
                                            serves the same request again as a new
                                            status read
Commit whose coincidence load meets a hit   The hit is judged with the old set,
at the same edge                            the load acts from the next edge
Commit during post-trigger or readout       Applied at its tag. The event keeps
                                            the ``PTC`` of its hit and is read out
                                            whole, whatever ``TRIG_EN`` becomes
Commit that raises the vote (new mask,      A rising vote is a hit like any other
votes, window or delay)
Hit while the ring fills (too early),       Not accepted, ``LOST_HITS`` + 1,
in post-trigger or readout                  no ``trig_out``
Hit at the edge that moves the event's      Refused, the ring is still in readout.
last word                                   The ring fills from the next cycle
Vote already high when the ring becomes     No hit until the vote falls and rises
ready
Two channels' ``trig_local`` in one cycle   One vote, at most one hit
``rd_ready`` low                            Readout pauses, samples keep arriving
                                            and the ring stays frozen
``rst_core_n`` during a readout             ``rd_valid`` low at once. The next
                                            event starts with ``rd_first``
==========================================  =======================================
