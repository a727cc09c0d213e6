===============================
Metal-only fix with held wires
===============================

A trial beside release 1.3, on the open item R13-8: the 1.3 route stage let
the router move 256 released nets next to the new wires, so ten masks
(Metal2 to TopMetal1, Via1 to TopVia1) differ from 1.2 where the new nets
alone would need fewer. This trial routes the same connections with the
released wiring held, to learn how many masks a metal-only fix on this top
must cut. Release 1.3 is not changed by it: its build, sign-off and
hand-off stay those of ``runs/release_1_3.rst``.

Targets ``make inari_trg_metal_held-final``, ``-map``, ``-layers`` and
``-paths`` (``build/inari_trg_metal_held``); check list ``bash
scripts/checks.sh held``; sign-off ``signoff/inari_trg_metal_held.toml``.
All figures below are from development runs of commit ``14ba61c`` or its
scripts, on the build of the same session.

Method
======

The stage starts from the 1.3 connect stage (``build/inari_trg_metal``,
every connection made, the changed nets unwired) and ends as the flow's
``5_3_eco``, which the flow's own final stage takes.

1. ``scripts/metal_held.py`` gives each changed net back what it can keep
   of its 1.2 wiring. Of the 26 changed nets, 10 are new, 6 only gained a
   pin and keep their whole wiring, and 10 lost a pin (the old ``D`` nets of
   the three read-data registers and seven tie-low nets) and keep their
   wiring less the branch to that pin. The branch is cut back from the
   pin's Metal1 access, one wire end at a time, up to a junction or to the
   via onto a pin that stays. A net whose wiring the script cannot read so,
   or whose lost pin is still touched after the cut, is unwired and routed
   again (none here). The tie net left without a load keeps no wiring.
2. ``flow/metal/held.tcl`` reads that DEF in a session of its own and makes
   every clock net, and every net with wiring above the held layer
   (``METAL_HELD_TOP``, Metal5), special: its shapes become fixed special
   wires and its wire is set aside. Of 11,960 routed nets, 1,250 are held
   (72,246 shapes) and 10,684 are free.
3. Free nets keep the connect stage's global routes, less 161 guide boxes
   above Metal5. The changed nets are routed globally again up to Metal5,
   and the kept wiring of each gets guides over the cells it crosses.
4. The router (the same metal-only step as 1.3, antennas by bridges only)
   routes; the stage then gives each held net its wire back and fails if a
   cell changed, a changed net's shapes above Metal5 differ from those it
   kept, a free net reaches above Metal5, a held net keeps a special wire
   or an antenna violation is found.

Trials
======

Each row is one route from the same connect stage, with the 1.2 wiring of
the changed nets as stated; the last is the stage as committed.

==========================================  ==========================================================
Trial                                       Result
==========================================  ==========================================================
Every net held, changed nets unwired,       31 violations left; the drivers of the old ``D`` nets of
connect guides                              ``cfg_rdata[0]`` and ``[1]`` walled in; shorts in a full
                                            Metal4 column at x 2,539 um, y 242 um
Every net held, nets that gained a pin      30 violations, the same places
keep their wiring
Every net held, cut wiring kept, global     34 violations and an antenna fault
route in the session
Every net held but those within 2 um of     85 nets freed, 77 violations
a bare driver pin
Held above Metal4, bare pins freed          568 violations
Held above Metal3                           7 violations left; kept Metal4 wiring of a tie net changed
Held above Metal4                           routed clean, but the global route dropped the kept wiring
                                            of ``u_regs.address_q[1]``, 10 shapes of it on Metal5
Held above Metal4, router on every layer    ``eco_u_regs._0135_`` routed on Metal5 outside its guides
Held above Metal4, ``address_q[1]``'s       the router found no access point for three of its pins
wiring held as special wires of its own
Held above Metal4, its wire set aside       routed clean, but the router, closed above Metal4, took
during the global route                     out its 10 Metal5 shapes
Held above Metal5 (committed)               0 violations, 0 antenna faults, 7 s of routing
==========================================  ==========================================================

The Metal4 column at x 2,539 um is the register block's east edge, where
the legs from groups g06 and g13 to the read-data registers climb: 40
released vertical wires cross y = 242 um within 20 um there. With every net
held the new legs find no free track; with only the nets above Metal5 held
the router moves 95 released nets on Metal2 to Metal5 to make room.

Holding Metal5 as well fails on one net: ``u_regs.address_q[1]`` gains a
spare input and its kept wiring uses Metal5. With Metal5 closed to the
router, that wiring is taken out and routed again below it. Held as special
wires of its own net, it shuts in the net's own pins. A fix that only
touches nets below the held layer would keep Metal5 too.

Result
======

Masks, from ``scripts/gds_layers.py`` on the 1.2 and trial GDS (19.7 s):

======================================  ==============  ==============
Layers                                  Trial           Release 1.3
======================================  ==============  ==============
Metal2, Metal3, Metal4, Metal5          differ          differ
Via1, Via2, Via3, Via4                  differ          differ
TopMetal1, TopVia1                      same            differ
Metal1, TopMetal2, TopVia2, pins, text  same            same
Every base layer                        same            same
Masks cut again                         8               10
======================================  ==============  ==============

Released nets with changed wiring (spare map): 111, of which 16 are the
changed nets that kept wiring and 95 are free nets moved on Metal2 to
Metal5; 1.3 changed 256. No clock net changed: every clock net is held.
Cells added, removed, moved and resized: 0 (stage check and spare map).
Spare map: 10 used, 431 free, PASS. Pin table equal to 1.0's.

The changed registers (``make inari_trg_metal_held-paths``, func mode, one
corner a session), slack in ns:

================  =========  =========  =========  =========
Register          Setup      Setup      Hold       Hold
                  1.3        trial      1.3        trial
                  (slow)     (slow)     (fast)     (fast)
================  =========  =========  =========  =========
``cfg_rdata[0]``  2.813      3.053      0.789      0.791
``cfg_rdata[1]``  2.933      2.910      0.799      0.843
``cfg_rdata[8]``  4.636      4.611      0.594      0.615
================  =========  =========  =========  =========

The flow's final stage reads setup +0.258 ns at slow and hold +0.086 ns at
fast (1.3: +0.258 and +0.096).

Other checks on the trial: strict antennas 0 markers (30.5 min); four-state
start on its netlist with the 1.2 tile, pass (``REVISION`` 0x00000103 after
a ``clk_cfg`` reset); pin table equal to 1.0's; the input script's
bad-input test (``tests/metal/held_bad_input.sh``) passes a cut net and a
new net, fails with no changed net and with a net unwired on its start
pins, and routes a net again when its pins cannot be located.

Sign-off
========

``signoff run signoff/inari_trg_metal_held.toml --record`` on the trial
build (commit ``14ba61c`` with the later check-list and document changes
uncommitted, 3,054 s): **SIGNOFF PASS**, 31 checks, with ``frozen``
(base layers, pins, pin order, outline, placement, clock tree against the
1.2 DEF) and the goals cells added, removed, moved and resized 0. A first
run without ``--record`` passed every check but ``record``, which had no
row yet. The recorded run read the DEF that the committed stage script made;
a second run of that script gave a byte-equal ``5_3_eco.def``.

Sign-off slack in ns, func mode (shift in ``report.json``):

==========  ============  ============  ============  ============  ============  ============
Corner      Setup 1.2     Setup 1.3     Setup trial   Hold 1.2      Hold 1.3      Hold trial
==========  ============  ============  ============  ============  ============  ============
slow        0.229         0.229         0.229         0.261         0.259         0.210
typical     1.995         1.996         1.995         0.161         0.160         0.133
fast        2.495         2.495         2.495         0.057         0.072         0.057
==========  ============  ============  ============  ============  ============  ============

The worst slack, setup +0.229 ns at slow and hold +0.057 ns at fast, equals
1.2's: every clock net is held, so the staging branch that 1.3 shortened
(hold +0.072 there) is as in 1.2. Hold at slow falls by 50 ps and at
typical by 28 ps, both on the ``clk_cfg`` path ``u_regs.data_q[16]`` to
``u_regs.shadow_window[0]``: the held clock wires keep their shapes, but
moved neighbours add coupling to two of them,
``clkbuf_leaf_1_clk_cfg`` (76.2 to 87.5 fF) and
``clkbuf_0_u_regs__0017_`` (53.6 to 62.2 fF), so the capture clock comes
51 ps later at slow. The second of these is one of the 40 Metal4 wires in
the crowded column. At fast the same path reads +0.086 ns, above the
worst (+0.057 ns, unchanged).

Not done
========

* The trial is not part of ``make signoff`` or ``make handoff``, and no
  timing views or abstract were built from it. Release 1.3 keeps its ten
  masks.
* Metal5 and Via4 are not held (see above), so eight masks change.
* The free nets that moved are judged by sign-off timing and DRC only; no
  per-net comparison of their delay was made.
