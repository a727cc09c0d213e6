=============================
Inari-TRG design review
=============================

Release 1.0
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported only faults they could show with
a worked case. A second reading of the plan and the requirements found four
more cases (R1 to R4), each settled in the specification and the model. The table keeps each finding, its fix
and the test or run that shows it closed. Bench runs are those of the test
plan in the specification, and model tests are in ``model/test_*.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 26 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Every coefficient loaded in one cycle while F and G of pairs already
       in flight had the old set. Constant 1,000 and a commit from (0, 0) to
       (0.5, 0.25) gave 250 and 1,125 for one pair and rang for 8 pairs, and
       the threshold switched about 20 cycles ahead of the new envelope.
     - serious
     - ``apply_in`` tags one pair, each stage loads its own copy as that pair
       passes, and the coincidence loads when its ``trig_local`` arrives.
     - Bench ``commit_sweep``. Model test
       ``test_commit_wavefront_keeps_constant_input_exact``. Vector files
       ``section_commit.vec`` and ``tile_sN_commit.vec``.
   * - D2
     - c0 and c1 rounded to Q4.6. At a1 = 91/64, a2 = 63/64 the pole radius
       of the pair recursion moved from 0.984 to 0.992 and a tone at 113 MHz
       gained about 6 dB (5.3 dB in the model), with even and odd words on
       different poles.
     - serious
     - c0 and c1 exact in Q4.12, G exact.
     - Model tests ``test_lookahead_against_direct_form`` (every stable
       pair) and ``test_tone_at_pole_exact_against_rounded_lookahead``.
       Bench ``pole_tone``.
   * - D3
     - The odd word's Booth tree counted from the kit's cells (no full
       adder, xor2 in drive 1 only) came to about 8.6 ns with Q4.12
       coefficients against the 6.667 ns period.
     - serious
     - Loop designed from the Liberty delays (recoded state against
       registered multiples, 4:2 compressors, prefix adder with overflow in
       parallel, drive-2 state flops, compact placement).
     - Trial synthesis and placement of one section with at least 0.4 ns of
       setup slack at the slow corner (``runs/section_trial.rst``).
       Per-section loop report of the placed tile, and of the routed tile
       with extracted parasitics.
   * - D4
     - Shadow registers without reset. Write sections 1 and 2 only at
       ``SECTIONS = 3`` and commit, and section 3 loads X, so ``trig_local``
       and ``trig_out`` are unknown.
     - serious
     - Shadow registers reset to safe values, and the core applies a set
       only if the request is still high three cycles after the load.
     - Four-state simulation with a commit after a partial configuration.
       Bench ``handshake_resets``.
   * - D5
     - The tile's reset synchronizer could not be bypassed, so a 0 in its
       second flop reset the tile mid-shift. A registered ``scan_en``
       switched the tile a cycle late.
     - serious
     - ``test_mode`` on the tile bypasses its synchronizer. ``rst_core_n``,
       ``test_mode`` and ``scan_en`` are not registered at the tile.
     - Scan shift simulation of mixed patterns through all eight top chains
       in both clock domains.
   * - D6
     - The top came out at 26 to 52% utilization, and the stripe floorplan
       could not reach 62%.
     - serious
     - Utilization defined per level, outline derived from both targets,
       SRAMs in a two-row block along the south edge, tiles side by side.
     - Placement run of the tile and of the top, with the floorplan check at
       68% and 62% within two points.
   * - D7
     - A hit while the ring filled read out stale or unknown samples.
       ``PTC = 512``, re-arm at R and a hit at R + 50 left 462 old cycles per
       channel in the event.
     - moderate
     - Hits are accepted only when the whole event was written since reset
       or re-arm, and the others are counted in ``LOST_HITS``.
     - Bench ``fill_rearm``. Four-state check that ``rd_data`` is known
       while ``rd_valid`` is high. Model tests
       ``test_acceptance_after_reset`` and
       ``test_acceptance_after_rearm_and_lost_hits``.
   * - D8
     - The two-cycle SRAM read rested on a wrong clock-to-output figure. The
       slow Liberty gives 5.26 to 5.40 ns, so one cycle fits, and the data
       inputs need about 1.1 ns of hold.
     - moderate
     - One-cycle capture without exception, macro clocks about 1 ns early,
       two-cycle read kept only as a fallback below 0.2 ns of slack.
     - Placement run of the top, and routed timing into and out of every
       macro at both corners with no exception on these paths.
   * - R1
     - A second commit could overwrite staging while the first tag was in
       flight. A ``clk_cfg`` reset during the second load then gave the
       first tag half-reset values.
     - serious
     - The core acknowledges only after the coincidence has loaded the set,
       and loads staging only on a fresh request while its acknowledge is
       low.
     - Bench ``handshake_resets`` (a ``clk_cfg`` reset in each core cycle
       of a commit, back-to-back commits over traffic).
   * - R2
     - A freeze in the middle of a 48-bit word lost a pair or shifted the
       event by one pair.
     - serious
     - The last pair stays in the gathering register and is read out last,
       and the channel's readout starts at the second half of the oldest
       word. Every event is exactly 1,024 pairs.
     - Bench ``workload`` and ``fill_rearm`` (events at post-trigger counts
       of both parities checked pair by pair). Model test
       ``test_event_contents_and_mid_word_freeze``.
   * - R3
     - A hit was not defined as an edge or a level of the vote, so a vote
       held high could trigger again or be counted many times.
     - moderate
     - A hit is the rising edge of the vote, for triggering and counting.
       A vote already high when the ring becomes ready must fall and rise
       again.
     - Bench ``fill_rearm``. Model test
       ``test_hit_is_rising_edge_of_vote``.
   * - R4
     - After a core reset during a readout the serializer could not find the
       start of the next event.
     - serious
     - ``rd_first`` is high with word 0 of every event, and a receiver
       discards an unfinished event when it sees it.
     - Bench ``fill_rearm`` (core reset during a readout) and
       ``backpressure``. Model test
       ``test_event_contents_and_mid_word_freeze``.

The review also checked and found sound the look-ahead algebra and the Q4.12
ranges, one cycle of delay a section at zero coefficients, the ring capacity
and the 3,072 readout words, the latency budget, one SRAM access in four
cycles, the pin counts against the edges, and the IR and layer split. The
absence of overflow oscillation at zero input over every stable pair is now
a model test (``test_no_overflow_limit_cycle``).

Release 1.1
===========

Release 1.1 (``HIT_TIME`` and ``HIT_CHANNELS``, an ECO on the routed 1.0 top)
was reviewed on the requirements, the plan and the change only, that is the
RTL patch and the new text of the specification and the interface. Each case
was worked through the patched RTL, in part with simulations of the changed
modules on their own, which are not project runs. The review found no defect
in the RTL and one in the interface description (R11-4, now fixed), and it
left seven questions. Notes are cases that were checked and need no change.

The status check that every bench run makes (``read_status``) reads, in 1.1,
``EVENTS``, ``HIT_TIME``, ``HIT_CHANNELS`` and ``EVENTS`` again, and the
bench model compares each set whose two ``EVENTS`` values agree with its own
record of accepted hits. The table calls this the hit-set check. Sign-off
checks are those of ``signoff/inari_trg_eco.toml``, and the ``eco_`` steps
are those of the sign-off list in ``scripts/checks.sh``. Where nothing covers
a case, the row says open and why. The release run records whether each check
passes.

.. list-table::
   :header-rows: 1
   :widths: 6 16 36 8 34

   * - ID
     - Case
     - Finding
     - Severity
     - Covered by
   * - R11-1
     - Hit during post-trigger or readout
     - Refused, because the ring is in neither fill nor ready. With
       ``TRIG_EN`` on, ``LOST_HITS`` counts it, and ``EVENTS``,
       ``trig_out``, ``HIT_TIME`` and ``HIT_CHANNELS`` keep the event that
       is being read out, as specified.
     - note
     - Bench ``hit_time`` (refused hits in readout, hit set and
       ``LOST_HITS`` read in post-trigger and readout). Hit-set check of
       ``workload`` and ``backpressure``. In ``hit_time`` a hit falls in
       post-trigger only where a pattern's vote rises twice.
   * - R11-2
     - Refused hit, ring not ready or ``TRIG_EN`` off
     - Ring not ready as in R11-1. With ``TRIG_EN`` off no register changes,
       ``LOST_HITS`` included, as specified.
     - note
     - Bench ``hit_time`` (refused hits in fill after re-arms with a small
       ``PTC``, a hit with ``TRIG_EN`` off). Hit-set check of
       ``fill_rearm`` (hits on both sides of the acceptance boundary).
   * - R11-3
     - Snapshot one edge before, at and after the accepting edge
     - ``EVENTS``, ``HIT_TIME`` and ``HIT_CHANNELS`` load at *t_trig*. A
       snapshot up to *t_trig* holds the previous hit and one after it the
       new hit, never a mix. Each read returns one register, so the pairing
       inside a snapshot cannot be seen at the ports.
     - note
     - Race reads of bench ``hit_time``: a read of ``HIT_TIME``, ``EVENTS``
       or ``HIT_CHANNELS`` with the accepting edge moved one ``clk_core``
       cycle further through the snapshot handshake at every hit. Each
       returns the old or the new value, and both must occur. Open: no
       assertion on ``u_core_ctrl``'s snapshot registers checks the pairing
       itself.
   * - R11-4
     - Read sequence ``EVENTS``, ``HIT_TIME``, ``HIT_CHANNELS``, ``EVENTS``
     - The interface said that ``EVENTS`` cannot come round to the same value
       within one sequence, which holds only for a bounded sequence, and it
       required no core reset between the reads, which software cannot
       check. The review took 4,096 cycles between accepted hits. That holds
       for an unchanged ``PTC``, but a commit during a readout that raises
       ``PTC`` from 0 to 1,023 brings it down to 3,073 cycles. The interface
       now asks for no commit between the reads and for all four to finish
       within 1.3 s (65,535 x 3,073 cycles is 1.34 s), and it discards a set
       with ``HIT_CHANNELS = 0`` or ``EVENTS = 0``. The ``EVENTS`` rule
       covers a core reset between the third and fourth read once
       ``EVENTS`` has wrapped to 0.
     - document defect
     - Hit-set check of every bench run. Bench ``hit_time`` repeats a
       sequence once when ``EVENTS`` changed. Open: no run places a hit
       between two reads of one sequence on purpose, the bench judges a set
       by its own count of core resets rather than by the software rule, and
       the time bound is derived, not simulated.
   * - R11-5
     - ``EVENTS`` and ``HIT_TIME`` read as separate requests
     - Question whether reads of ``HIT_TIME`` and ``HIT_CHANNELS`` could
       return the held snapshot, so that one snapshot serves software. 1.1
       keeps one snapshot per read, as in 1.0, and the interface gives the
       four-read sequence.
     - question
     - Race reads of bench ``hit_time`` and the hit-set check, for the
       behaviour as documented. Open: design decision.
   * - R11-6
     - ``rst_core_n`` alone, outside a read
     - The count, ``low_carry``, ``voters``, the hit registers, ``EVENTS``,
       ``LOST_HITS`` and the snapshot clear asynchronously, and the first
       edge out of reset loads N = 1. No new pipeline has to be cleared, so
       the minimum reset length stands.
     - note
     - Bench ``hit_time`` (core resets of 40 and 4 cycles, ``HIT_CHANNELS``
       read in the first ``clk_cfg`` cycle after the short one, every later
       ``HIT_TIME`` compared with the count from the release). Hit-set check
       of ``resets``.
   * - R11-7
     - ``rst_core_n`` during a status read
     - A core reset withdraws a status read's acknowledge at once, through
       ``u_cfg_core_reset`` and the top's gate on ``cfg_ack``, also one that
       the register block took from a stale acknowledge of the core. The
       read then completes only once the core has left reset and answered,
       with a snapshot taken after the reset. A read whose transfer edge
       came before the assertion returns the snapshot from before it.
       ``cfg_rdata`` is not gated, so a reset that meets a transfer edge
       cannot tear the data, and no reset reaches the ``clk_cfg`` side's
       logic other than through its own synchronizer (specification,
       Resets).
     - question
     - Closed. Bench ``handshake_resets``, its last part: each status
       register read with
       ``rst_core_n`` asserted in each ``clk_core`` cycle from the status
       request to the transfer, at the minimum length and longer. It fails
       on a ``cfg_ack`` while the core is in reset or on a value that no
       snapshot held. Not simulated: a reset within the fall delay of a
       transfer edge, which zero-delay simulation cannot show.
   * - R11-8
     - ``rst_cfg_n`` alone, in and outside a read
     - Core registers keep their values. A cut read gets no ``cfg_ack``,
       the core drops its acknowledge long before a new request can come,
       and the next read takes a new snapshot, as specified.
     - note
     - Bench ``hit_time`` (a ``HIT_TIME`` read in the first cycle after a
       ``clk_cfg`` reset, and resets that cut a ``HIT_TIME`` read 2, 12, 22
       and 32 ``clk_core`` cycles after its start). Bench
       ``handshake_resets``.
   * - R11-9
     - Snapshot gate and resets in test mode
     - The snapshot gate takes ``scan_en`` as test enable and its capture
       enable comes from scan flops. The count and hit registers use enable
       muxes on the ungated clock, and ``test_mode`` bypasses the core reset
       synchronizer. Nothing is left untestable.
     - note
     - ``eco_scan_database`` and ``eco_scan_shift`` (every chain, every
       sequential cell counted). Sign-off ``structure``. Open: the project
       runs no ATPG, so the fault coverage of the new logic is not measured.
   * - R11-10
     - Count after a scan shift
     - A shift can leave ``low_carry`` out of step with ``cycle_low``, and
       the count then keeps an offset until a core reset. The specification
       now says that a core reset after scan puts the count right and must
       follow every return from test mode.
     - note
     - ``eco_xcheck_netlist`` (four-state start of the ECO netlist with the
       1.0 bench, which does not read the hit registers). Open: no run loads
       the chains and then checks N = 1 after a core reset.
   * - R11-11
     - Scan chains of the ECO
     - 109 new flops on ``clk_core``, 36 of them behind the snapshot gate.
       Chain lengths change, a ``clk_core`` flop in a ``clk_cfg`` segment
       needs a lockup latch, and shift hold between the gated and ungated
       branches must be met.
     - note
     - ``eco_scan_database`` (chains and lockup latches on the ECO
       database), ``eco_scan_shift``. Sign-off ``slack`` in the shift mode.
   * - R11-12
     - Load on the snapshot gate
     - The gate drives 71 sinks instead of 35, so the tree under it grows
       and the insertion delay of the 35 existing flops moves. Hold from
       ``hit_time`` (ungated) to ``snapshot_hit_time`` (gated, later) needs
       checking.
     - note
     - ``eco_views`` (clock insertion). Sign-off ``clocks``, ``slack`` and
       ``electrical`` in both modes.
   * - R11-13
     - Split carry and wrap
     - The count steps by one at every edge, across 0x0000FFFF to
       0x00010000 and 0xFFFFFFFF to 0, and loads 1 after reset, checked
       edge by edge on the module alone. A top-level bench reaches only the
       low bits, which limits coverage and mutants on the upper half and
       the carry.
     - note
     - Bench ``hit_time`` (accepted hits whose vote rises at counts
       0x0000FFFF and 0x00010000). Sign-off ``coverage`` and ``mutants``.
       Open: no run goes beyond 0x0001xxxx or through the wrap (no preloaded
       count and no formal property on the counter).
   * - R11-14
     - Offset from the sample pins
     - ``HIT_TIME = N(t0) + 23 + 3*SECTIONS + ALIGN_c + DELAY_c`` agrees
       with the pipeline figures, the worked example and the RTL, and the
       tagged pair sees the old ``ALIGN_c`` and the new ``DELAY_c`` as
       specified.
     - note
     - Bench ``hit_time`` (``ALIGN_c`` 0 to 3 and ``DELAY_c`` 0 to 31 at
       random in every pattern, ``HIT_TIME`` compared with the formula for
       the triggering channel, ``trig_out`` one edge after the vote). A
       hit on the tagged pair of a commit is not placed on purpose.
   * - R11-15
     - Offset in the trigger latency case
     - Question about the triggering pair being ``SECTIONS + 3`` pairs after
       the impulse, about the plan's 41 cycles at ``SECTIONS = 3`` against
       39 in the specification, and about which pair a ``trig_local``
       belongs to. The specification answers all three. ``trig_local`` of
       pair *k* compares the boxcar sums of samples 2k and 2k + 1 (Boxcar
       and compare), and the trigger latency is ``24 + 4*SECTIONS + 3``,
       that is 31, 35 and 39 cycles.
     - question
     - Bench ``latency`` (``FIGURE trigger_latency``, with the hit-set check
       after each impulse). Model test ``test_trigger_latency`` at
       ``SECTIONS`` 1, 2 and 3. ``eco_netlist_latency``.
   * - R11-16
     - ``STATUS`` leaving ready at the accepting edge
     - Question whether a hit accepted with ``PTC > 0`` soon after a re-arm
       could be accepted in fill. The states are defined by acceptance
       (ready means that a hit now would be accepted), so every accepted
       hit leaves ready and the sentence stands.
     - question
     - Bench ``hit_time`` (``STATUS`` read in fill, in ready two cycles
       after the ring is due to become ready, ``1,023 - PTC`` cycles from
       each re-arm with ``PTC`` between 0 and 1,023, and in post-trigger
       after the hit). Bench ``fill_rearm``. Open: no ``STATUS`` read
       races the accepting edge.
   * - R11-17
     - ``HIT_CHANNELS`` against the channels that voted
     - ``HIT_CHANNELS`` lists every enabled channel stretched high at
       *t_v*, which can be more than ``VOTE_K`` and can include pulses up to
       ``WINDOW - 1`` cycles old, also from an earlier refused hit. The body
       of the specification said so, and its section opening now says the
       same.
     - note
     - Bench ``hit_time`` (``WINDOW`` 1 to 16 and ``VOTE_K`` 1 to 4 at
       random, voters up to ``WINDOW - 1`` cycles ahead of the rise, other
       channels quiet, masked off, or enabled and one to three cycles
       late). Hit-set check of ``workload``. A pulse left by a refused hit
       is not placed on purpose.
   * - R11-18
     - Widths, reset values and decode
     - 32 and 4 bits with zero extension, reset to 0, no overlap with other
       addresses. Writes are acknowledged and ignored, and reads wait behind
       a commit like the other status registers. No port changes.
     - note
     - Bench ``registers`` (reset values, 0x0009 to 0x000F unmapped,
       aliases with high address bits, writes to both registers). Bench
       ``hit_time`` (aliases and writes with a hit held, a read right behind
       each commit). ``eco_equivalence``, sign-off ``equiv`` and ``rtl``.
       ``eco_pin_table``, sign-off ``frozen``.
   * - R11-19
     - Crossing of the snapshot bus
     - The handshake qualifies the 36 new bits as it does the 1.0 snapshot,
       and ``cfg_rdata[31:24]`` has a ``clk_core`` source for the first
       time. The crossing and its delay bound name the registers by pattern
       (``u_core_ctrl.snapshot_*`` and ``u_regs/cfg_rdata*``), so the new
       bits fall under both.
     - note
     - Sign-off ``crossings`` and ``slack``. ``eco_flat_timing``.
   * - R11-20
     - Use of ``HIT_TIME``
     - The count wraps every 28.6 s and cannot be read live, so software
       can neither tell the age of a hit nor resolve wraps between hits more
       than 28.6 s apart. Times of two chips compare only when the chips
       share the release of the core reset, and then within a cycle of the
       synchronizer. Question what ``HIT_TIME`` is meant for.
     - question
     - Open: the requirements do not say what ``HIT_TIME`` is for.
   * - R11-21
     - Release detection
     - ``ID`` is unchanged, so software tells 1.1 from 1.0 only after the
       first accepted hit, by ``HIT_CHANNELS``, as the interface states. A
       release field in ``ID`` would cost only tie cells.
     - question
     - Bench ``registers`` (``ID`` value). Open: design decision on ``ID``.
   * - R11-22
     - Reference model and bench
     - The reference model in ``model/`` does not implement N(t),
       ``HIT_TIME`` or ``HIT_CHANNELS``, and the specification now says so.
       The bench carries both registers in its own cycle model and checks
       them against its record of accepted hits.
     - question
     - Hit-set check of every bench run, bench ``hit_time``. Open: the
       model and its tests for the new formulas.
   * - R11-23
     - Plan against the change
     - The plan describes neither the count nor the hit registers. These
       load once per event but sit on the ungated clock behind enable
       muxes, where the plan gates registers that load rarely. The power
       cost is expected to be small. This record carries the change.
     - note
     - Sign-off ``power``. Open: the plan itself.
   * - R11-24
     - ECO placement
     - About 109 flops and a few hundred gates go into the east band and
       the register block, and must stay within the top's utilization and
       clear of the northeast keep-out. ``accept`` drives 36 more enables,
       and the core reset drives 109 more flops, which adds recovery and
       removal paths.
     - note
     - ``eco_floorplan`` (utilization and keep-out on the ECO DEF).
       Sign-off ``frozen``, ``drc``, ``lvs``, ``slack`` and ``electrical``.
       ``eco_strict_antenna``.

Release 1.2
===========

Release 1.2 (spare-cell groups added to the routed 1.0 tile and the routed
1.1 top) was reviewed on the requirements, the plan and the spare-cell
section of the specification only, before any script ran. The reviewer
worked the cases below through that section. Rows name the run that covers
a finding, or say open and why. The spare map is ``make
trg_tile_spare-map`` or ``make inari_trg_spare-map``; sign-off checks are
those of ``signoff/trg_tile_spare.toml`` and ``signoff/inari_trg_spare.toml``;
``spare_`` steps are those of the sign-off list in ``scripts/checks.sh``.

.. list-table::
   :header-rows: 1
   :widths: 6 16 36 8 34

   * - ID
     - Case
     - Finding
     - Severity
     - Covered by
   * - R12-1
     - New register in a far tile corner
     - The reach keeps only 10 um for a group's spread, but a group on
       former fill sites needs more, and each spare flop needs an unbroken
       17 um gap. Coverage from group centres can hide a far flop.
     - defect
     - Spare map: it prints each group's largest cell distance and the
       largest distance from a row point to the nearest spare of each
       cell. The flops stand further off than the reach (release 1.2 run
       record). The section now says so. Not fixed: a wider flop gap would
       need a denser plan.
   * - R12-2
     - Clocking a used spare flop
     - Wiring ``CLK`` to a leaf adds the wire and pin to a released clock
       net, and a metal-only fix cannot add a clock buffer. No limit on
       that leg is given.
     - open
     - Open. No trial metal-only fix was run, so the longest clock leg is
       not stated.
   * - R12-3
     - Fix in the register block
     - Gated leaves, the ``clk_core`` leaves beside the crossings, reset
       recovery and removal, a reset-to-1 bit and a synchronizer fix are
       not covered by the rule for using a spare flop.
     - open
     - Open, as R12-2. The section names the clock and reset to wire and
       the checks to repeat; it does not name leaves.
   * - R12-4
     - Reach derivation
     - The budget spends the slack of the flow's own timing without the
       sign-off's 5% OCV, leaves out the receiving pin, assumes the weak
       spare drives both legs, and takes Manhattan distance for routed
       length.
     - defect
     - Recomputed at release 1.3 (specification, Reach). Both levels'
       constraints carry the 5% derate, so the slack already includes it
       on the released path; the derate on the added delay and the
       receiving pin (5.41 fF) give 119 um in the tile and 246 um at the
       top. The placed groups, up to 157.4 and 288.9 um from a row point,
       miss it and were not moved. The 1.3 fix keeps each leg within
       246 um. Still open: Manhattan distance for routed length, and the
       weak spare assumed on both legs.
   * - R12-5
     - Which endpoints the percentile covers
     - At the top the lowest tenth mixes ``clk_core`` and ``clk_cfg``
       endpoints and leaves shift mode out. The lowest tenth gets no reach
       at all.
     - question
     - Open. The profile is of the functional mode at the slow corner, all
       clocks together (``flow/spare/slack_profile.tcl``).
   * - R12-6
     - Fix in the east band beside the keep-out
     - Region edge and the clearance from the keep-out are not defined.
     - defect
     - The section now defines both (rows that a region's edge cuts; the
       keep-out with 1 um). Spare map and ``spare_floorplan_inari_trg``:
       no spare in the keep-out; largest distance within the reach.
   * - R12-7
     - Tile band at the top
     - Groups that serve the tile band put cells in the SRAM logic row, so
       a leg must cross the upper SRAM row.
     - defect
     - Spare map (per-cell distances). Open: no router trial of such a leg.
   * - R12-8
     - Fix on the readout output stage
     - The ``rd_`` paths have port budgets and skew that the reach rule
       ignores, and a change of valid/ready behaviour changes the
       interface.
     - question
     - Open. A fix there needs the sign-off port budgets and the readout
       bench again; no trial was run.
   * - R12-9
     - Leakage
     - The section gave no leakage, no corner, and no report shows it.
     - defect
     - Computed from the kit's Liberty: 14.7 nW a group at the slow
       corner, 0.32 uW a level (integration notes, Release 1.2). Sign-off
       power of each 1.2 level in the release run.
   * - R12-10
     - Scan and stitching of a used flop
     - The requirements ask for full scan. A used spare listed as unscanned
       has no place or limit; stitching changes all four tiles and the top
       chains and may need a lockup latch.
     - question
     - Open. Unused spare flops are off the chains by design and listed
       by name (``spare_scan_`` steps). A used one is for the fix's own
       review.
   * - R12-11
     - What the scan check accepts and rejects
     - The check should accept only untouched spare flops off the chains
       and reject any other flop off a chain.
     - test
     - ``spare_scan_`` steps on both levels, and their bad-input test (an
       unlisted flop off a chain must fail).
   * - R12-12
     - Equivalence
     - A checker must ignore spares that drive nothing and fail if a spare
       reaches a functional net.
     - test
     - Sign-off equiv and rtl on both 1.2 levels; ``spare_equivalence``
       (the equivalence checker on the 1.2 netlists). Open: no miswired
       copy was tried against the 1.2 proofs.
   * - R12-13
     - The tile's views at the top
     - The section did not say which views are rebuilt and compared, and
       the top must take the new GDS and parasitics.
     - test
     - ``spare_tile_lef``: the 1.2 tile's LEF equals 1.0's byte for byte.
       The 1.2 top's sign-off (lvs, drc, levels) reads the 1.2 tile's GDS
       and Liberty; ``spare_flat_timing`` reads its netlist and
       parasitics.
   * - R12-14
     - Placement on fill sites
     - New cells sit under released routing, so released nets may be
       rerouted, and decap may be lost.
     - test
     - Spare map: released nets whose wiring changed are counted and
       listed. The flow's fill has no decap cells, so none is lost.
       Sign-off drc and the router's check on each level.
   * - R12-15
     - The metal-only fix itself
     - Which masks may change, how a patch maps onto spares and how
       unchanged base layers are proven are not described.
     - open
     - Release 1.3 made the first fix (specification, Metal-only fix;
       ``runs/metal_1_3.rst``): a patch module synthesized to the two-input
       spare kinds, mapped by ``scripts/metal_assign.py``, connected by
       database edits and routed with every cell kept. Sign-off frozen
       base_layers and the layer comparison show the base layers
       unchanged; ten metal and via masks differ.
   * - R12-16
     - Antennas on a fix leg
     - A long leg cannot get a new diode in metal only, and the group has
       no diode cell.
     - question
     - Release 1.3: the router cures with metal bridges only and the
       route stage fails on any new cell; the fix needed none (0 antenna
       violations after routing). Strict antenna check on the whole 1.3
       GDS (``metal_strict_antenna``).
   * - R12-17
     - Tie fanout
     - The fanout limit of eight is not cited.
     - note
     - The kit's Liberty sets ``default_max_fanout : 8``. Sign-off
       electrical on both 1.2 levels.
   * - R12-18
     - Cell mix
     - The group has no three- or four-input gates, AND or OR gates, but a
       multiplexer the sample never used; its flop share is 13% against
       18%.
     - question
     - Left as is. The requirements' list asks for the multiplexer; wider
       gates are built from two-input ones and the AOI/OAI cells.
   * - R12-19
     - Count against the 1 to 3% aim
     - Without ties the tile is at 1.0% and the top at 2.8%; the top's area
       share and its routed utilization were missing.
     - question
     - Counts and utilization in the release 1.2 run record and the
       ``spare_floorplan_`` steps. The top stays above 3% by count.
   * - R12-20
     - Names and finding spares
     - The index base, the state of a used spare and the map's update
       after a fix are not defined.
     - defect
     - The section now says that indices start at 0. Since release 1.3
       the map has a used or free column and gives the reach over free
       spares (``make inari_trg_metal-map``: 10 used, 431 free; it fails
       when a rewired spare shows free, ``tests/metal/map_used.sh``).

Release 1.3
===========

Release 1.3 (``REVISION`` at 0x0009, made in metal on the spares of the
routed 1.2 top) was reviewed on the requirements, the plan and the change
to the interface description and the specification (Revision, Metal-only
fix) before any script ran. The reviewer worked the cases below through
them. Rows name the run that covers a finding, or say open and why.
Sign-off checks are those of ``signoff/inari_trg_metal.toml``; ``metal_``
steps are those of the sign-off list in ``scripts/checks.sh``; the register
run is the testbench's ``registers`` run on the 1.3 sources, which sign-off
also runs on the routed 1.3 netlist (gatesim).

.. list-table::
   :header-rows: 1
   :widths: 6 16 36 8 34

   * - ID
     - Case
     - Finding
     - Severity
     - Covered by
   * - R13-1
     - Read of 0x0009 in the first cycle after each reset
     - The term has no reset of its own and rests on ``request_q``,
       ``cfg_ack``, ``ack_delayed`` and ``status_wait`` being cleared. A
       reused net with a core qualifier would hold the read in a core
       reset.
     - minor
     - Register run: reads in the first cycle after ``rst_cfg_n`` rises,
       after ``clk_cfg`` resets that cut a status read, after and during a
       core reset. The reused nets are proved over the 21 port register
       outputs alone (``scripts/metal_patch.py check``), so no core
       signal is in the term. Register run: ``rst_cfg_n`` 2, 12 and 31 ns
       into the acknowledge cycle of a 0x0009 read (no transfer,
       ``cfg_ack`` and ``cfg_rdata`` low at once, 0x00000103 on the next
       read); an acknowledge register with a synchronous reset fails it.
   * - R13-2
     - The exact read-accept term
     - "Request valid" could be read as ``request_q``, which would return
       0x103 in the two edges after an acknowledge and in a write's
       acknowledge.
     - minor
     - The specification (Revision) now gives the term in full. The
       binding check proves the patch's term equal to it over all
       2,097,152 values of its 21 register outputs; sign-off's equiv and
       rtl checks prove the routed netlist against the 1.3 sources.
       Register run: writes of 0xFFFFFFFF and 0 to 0x0009, then reads.
   * - R13-3
     - Write to 0x0009 during a commit
     - The outcome of a write to ``ID``, ``REVISION`` or an unmapped
       address while a commit is in flight was not stated.
     - minor
     - Interface description, Requests that meet: acknowledged at once
       and ignored, as the RTL does (``ack_next`` waits only for shadow
       and ``COMMIT`` writes). Register run: a write to 0x0009 while a
       commit is in flight, acknowledged within the cycles of a write to
       ``ID``; a decode that holds it behind the commit fails the run.
   * - R13-4
     - Aliases of 0x0009
     - The first text called every alias with bits [15:4] unmapped, but
       0x0019 is ``THR_1`` and 0x0029 a ``COEF`` register.
     - defect
     - Text corrected (decoded on all 16 bits, so no other address
       returns it). Register run: 0x0009 with each bit 4 to 15 set reads
       0 or, at 0x0019 and 0x0029, its own shadow value; 0x000A to
       0x000F read 0.
   * - R13-5
     - Read of 0x0009 with a handshake in flight
     - The port holds one request at a time, so a read cannot meet a
       status read, only the tail of its handshake or a commit.
     - minor
     - "In flight" now means a handshake that is not yet idle. Register
       run: a ``REVISION`` read right after a status read's acknowledge
       with ``cfg_req`` held, and one while a commit is in flight, each
       as fast as the ``ID`` read.
   * - R13-6
     - Spares within reach of the register block
     - A term from 21 register outputs needs about 25 gates, more NOR2
       than the two groups near the block hold.
     - minor
     - Two released nets carry 16 of the 21 literals; the binding check
       proves the product. The patch is 10 cells (2 NAND2, 5 NOR2,
       3 inverters) on groups g06 and g13, three of them on spares of
       another kind with a tied input. Longest leg 239.9 um against
       246 um (``runs/metal_1_3.rst``).
   * - R13-7
     - Setup, hold, slew and load of the new legs
     - At 40 ns setup is not at risk; a drive-1 spare on a long leg may
       break the slew or capacitance limit, and released nets gain load.
     - minor
     - Sign-off electrical and slack on the 1.3 top (both modes, slow
       and fast), and the ``clk_cfg`` paths through the new logic named
       with their slack in the run record. A per-leg slew table is not
       made; no leg breaks a limit in sign-off.
   * - R13-8
     - Released wires moved by the router
     - The router can move clock, port and tile-boundary wires to make
       room, and a check of the changed nets alone would miss it.
     - major
     - Full sign-off timing on the 1.3 database; clock nets that grew are
       wired again by the route stage (none grew); the spare map lists
       the released nets whose wiring changed. Not held fixed in 1.3:
       the router was not told to keep released wires, so 256 released
       nets changed wiring (``runs/metal_1_3.rst``). A trial beside 1.3
       holds the clock nets and every net above Metal5 as fixed wires:
       95 other released nets move, TopMetal1 and TopVia1 stay, eight
       masks change, and its development sign-off passed
       (``runs/metal_held.rst``). Release 1.3 keeps its ten masks.
   * - R13-9
     - Crossing into ``cfg_rdata``
     - The snapshot crossing ends on the three changed registers; an
       exception through the old ``D`` net would stop covering it.
     - question
     - Sign-off crossings, exceptions, constrained and sdc checks pass on
       the 1.3 top. No constraint names the ``D`` nets.
   * - R13-10
     - Scan patterns and coverage
     - The new gates are controllable and observable through the chains,
       but patterns made for 1.2 mispredict a captured read of 0x0009.
     - minor
     - Scan database and shift simulation on the 1.3 netlist (``metal_``
       scan steps). Open: the project makes no capture patterns, so
       coverage is not counted.
   * - R13-11
     - A later fix with a spare flop
     - Clock, reset, chain and X at start all need wiring and checks.
     - minor
     - Specification, Spare cells, names clock, reset, data, hold and
       chain. No run: 1.3 uses no flop.
   * - R13-12
     - What the equivalence proves
     - The reference must be the RTL with both patches and the netlist
       the one of the edited database.
     - minor
     - Sign-off rtl (against the 1.3 RTL) and equiv (against the
       resynthesized 1.3 sources) on ``6_final.v`` of the 1.3 build, tied
       to the GDS by sign-off LVS; gatesim runs the testbench on it. Not
       run: a proof against the 1.2 netlist.
   * - R13-13
     - TopMetal2 in the fix
     - The first text let the router use TopMetal2 and TopVia2, which
       belong to the chip.
     - defect
     - Text corrected. The router's top layer is TopMetal1; the layer
       comparison shows TopMetal2 and TopVia2 unchanged. The comparison
       does not fail on them by rule.
   * - R13-14
     - A fixed reference for the 1.2 base
     - ``make signoff`` rebuilds 1.2, so "unchanged" compares with a
       rebuild, not with the released files.
     - major
     - Closed. ``digests/`` keeps a per-layer geometry digest of each of
       the six released GDS files and the checksums of the released
       netlists, from the release 1.3 run's build, and ``make signoff``
       compares every rebuild with them (``runs/main_1_3.rst``).
   * - R13-15
     - Fill and the mask list
     - Regenerated fill would change every metal mask or a base layer.
     - minor
     - The block carries no metal fill, and the filler cells stay
       (sign-off frozen base_layers, and the comparison). The comparison
       is a flat XOR per layer and datatype within the windows where the
       hierarchy differs.
   * - R13-16
     - Antennas without diodes
     - The rule applies to moved released nets and to inputs that leave
       their tie net, and a cell count misses a swap.
     - minor
     - Strict antenna check on the whole 1.3 GDS (``metal_`` step); the
       route stage fails on any change of a cell's name, master, place or
       orientation.
   * - R13-17
     - Tie cells without load
     - A writer may drop an unloaded tie net or cell, and LVS would then
       differ; an input left tied low limits a used cell.
     - question
     - Sign-off cells_removed 0, frozen placement and LVS on the 1.3 top.
       One tie net is left without load. Inputs tied low are part of the
       substitution table of ``scripts/metal_assign.py``, and the equiv
       check proves the result.
   * - R13-18
     - Release detection and the next value
     - A driver cannot tell 1.0 from 1.1 at start-up; the next value moves
       the term to another bit; fields were not said to be binary.
     - minor
     - Interface description: binary fields and what the driver does
       before a hit. Open: no spares are reserved for the next value.
   * - R13-19
     - X on the port between requests
     - The netlist may carry an X on ``cfg_addr`` into ``cfg_rdata``.
     - question
     - Four-state run on the 1.3 RTL and netlist (``metal_xcheck_rtl``,
       ``metal_xcheck_netlist``) with ``cfg_we``, ``cfg_addr`` and
       ``cfg_wdata`` unknown between requests and 0x0009 read after a
       ``clk_cfg`` reset: no unknown ``cfg_ack`` or ``cfg_rdata``. A 1.3
       RTL copy whose request decode takes ``cfg_we`` without ``cfg_req``
       fails it with 218 unknown values.
   * - R13-20
     - Documentation gaps
     - The model exception, the rebuilt and unchanged views and the
       frozen table were not stated.
     - minor
     - Specification (reference model sentence) and the integration
       notes, Release 1.3.

Release 1.4
===========

Release 1.4 (a core reset withdraws a status read's acknowledge) was
reviewed on the requirements, the changed sections of the specification and
the interface description, and the RTL change, with worked cases simulated
on the top. The review read a first version of the change, which cleared the
``clk_cfg`` side's acknowledge synchronizer with the core's reset and gated
``cfg_rdata`` as well. R14-2 and R14-3 led to the released version, and
R14-10 came from the bench on a later version. Sign-off
checks are those of ``signoff/inari_trg_fix.toml``, and ``fix_`` steps are
those of the sign-off list in ``scripts/checks.sh``.

.. list-table::
   :header-rows: 1
   :widths: 6 16 36 8 34

   * - ID
     - Case
     - Finding
     - Severity
     - Covered by
   * - R14-1
     - A shadow write held behind a commit, core reset after the
       ``clk_cfg`` side has taken the acknowledge
     - The held write completes during the core reset (as in 1.3). The
       first text said that every request held behind a commit waits for
       the core.
     - minor
     - Text corrected (specification, Resets; interface description,
       Resets at the ports): a request held behind a commit waits while the
       handshake is under way, and a shadow write does not need the core.
       Open: no bench case asserts the core reset in each cycle of the
       acknowledge phase of a commit with a held write.
   * - R14-2
     - Core reset within a setup window of a ``clk_cfg`` edge
     - Clearing the acknowledge synchronizer with the core's reset made a
       reset-domain crossing into ``commit_busy``, the clock-gate enables
       and ``cfg_ack`` itself, which the port's gate does not cover.
     - defect
     - Fixed: the synchronizer is reset with the ``clk_cfg`` side only, as
       in 1.3, and the core's reset reaches the ``clk_cfg`` side only
       through ``u_cfg_core_reset`` and the gate on ``cfg_ack``. Sign-off
       crossings check.
   * - R14-3
     - Core reset just before a transfer edge
     - With ``cfg_rdata`` gated, its 32 bits fall at different times, so a
       master could capture ``cfg_ack`` high with a torn value.
     - defect
     - Fixed: ``cfg_rdata`` is not gated and keeps the value of a snapshot
       until the next edge. Only ``cfg_ack`` falls asynchronously, and its
       delay from ``rst_core_n`` is given in the interface description.
       Not simulated: a reset within that delay of a transfer edge.
   * - R14-4
     - Withdrawn answer and the two-edge tail
     - The request is accepted again two edges after the withdrawn
       acknowledge, and exactly one transfer takes place per read.
     - fine
     - Bench ``handshake_resets``, its status reads across a core reset.
   * - R14-5
     - Both handshakes across each reset and both together
     - No stale request is raised against a high acknowledge, and no
       acknowledge is lost.
     - fine
     - Bench ``resets`` and ``handshake_resets``.
   * - R14-6
     - Accesses that do not need the core
     - A non-status acknowledge needs ``request_valid``, which excludes
       ``status_wait``, so ``status_answer`` is low with it and the gate
       never acts on it.
     - fine
     - Bench ``registers``.
   * - R14-7
     - The new ``clk_core`` to ``clk_cfg`` crossing
     - The clears of ``u_cfg_core_reset`` had no bound, so timing picked
       an arbitrary edge pair for recovery and removal.
     - minor
     - ``constraints/inari_trg_fix/core_reset.sdc`` bounds them like the
       other crossings and drops the removal check, with the reason.
       Sign-off timing.
   * - R14-8
     - Paths from the reset pin to ``cfg_ack``
     - With ``cfg_core_rst_n`` in the gate, the bypass of
       ``u_cfg_core_reset`` made a path from ``rst_core_n`` to ``cfg_ack``
       in shift, and in every mode the core reset reaches ``cfg_ack``
       through asynchronous clears.
     - question
     - The gate takes ``core_ready``, a flop, so no path from a reset pin
       or from ``clk_core`` reaches the port, and no exception is needed.
       The fall through the clears is measured on the routed layout
       (``fix_fall``).
   * - R14-9
     - Scan, ``test_mode`` and unknowns after reset
     - The four new flops are scan flops on a chain of their clock, and
       the port outputs are known from the first edge in reset.
     - fine
     - ``fix_scan_database``, ``fix_scan_shift``, ``fix_xcheck_netlist``.
   * - R14-10
     - Core reset of 4 cycles, 1.4 ns after the third ``clk_cfg`` edge of
       a status read (found by the bench)
     - With the gate opened by ``cfg_core_rst_n`` itself, the read ended
       at its usual sixth edge on the acknowledge from before the reset,
       one edge after the core had left reset, with the cleared snapshot.
     - defect
     - Fixed: the gate opens one edge later (``core_ready``), after the
       last edge at which a stale acknowledge can end the read. Bench
       ``handshake_resets``, which fails on a transfer before the third
       ``clk_cfg`` edge after the core leaves reset.
