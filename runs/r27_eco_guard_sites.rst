R27 ECO route with guards at violated corners only
===================================================

1. Run
------

R27 is ``make eco-route NUM_CORES=4`` on a ``build/`` that holds R24's
final block and R25's edits' database ``5_4_eco.odb``, linked from R25's
build folder (``eco.tcl`` and ``flow/config.mk`` are unchanged since
441bc76, so these are the edits that ``make eco`` gives). It started at
04:40 UTC on 2026-12-26 at commit d2af243, beside the whole sign-off of
R25's block (``runs/r25_signoff.rst``), and with an OOM score of 500 on
its own processes so that the kernel would end it before the sign-off.
Its round 2 stopped on the scratch route's own count (section 3); the
rounds were resumed from round 2 with ``make eco-route ECO_FIRST_ROUND=2``
at commit 5867e96 at 05:58.

2. Rule of the rounds
---------------------

Round 1 routes the ECO's changed nets and the nets freed near its cells,
as in R25. After each round the router's own check of the wired block
(``eco_drc.tcl``) is read (``eco_def.py drc``):

- each net of the round that a violation names is routed again in the next
  round;
- where the other net of a corner-spacing violation on M2 or M3 was held,
  it keeps its wires, and the violation's box becomes a guard site of that
  net (``5_6_eco_sites.txt``). In every later round's scratch design that
  net carries a 2 nm square diagonally outside its corner there, at which
  the router keeps its plain spacing;
- the held net of any other violation is routed again too (from 5867e96).

R25 routed both nets of every violation again, so that each round brought
new nets against held ones, and its rounds left 113, 70 and 65 violations.
R26 set guards at every held corner near the new wires and its route
stalled (``runs/r26_eco_guards.rst``).

3. Rounds
---------

Round 1 repeated R25's round 1 exactly: 728 nets (412 changed, 316 freed),
the scratch route's passes at 1,070, 100, 32, 7, 7 and 0 violations in
24 min 1 s at a 22.5 GB peak, and the router's check on the 80 tiles of
20 um that the new wires touch::

    eco_def: 1824 violations in 80 reports, 113 beside the nets of this round; 66 nets to route again, 104 guard sites on held nets

Of the 113, 104 were corner spacing between a new wire and a held net (30
on M2, 74 on M3); the other 9 name one rerouted net alone.

Round 2 routed the 66 nets with 104 guards on 103 held nets::

    eco_def: 162046 nets held as special nets, 306 regular nets left; to route: 66 changed nets and 0 whose wires lie within 72 of a changed cell on M1 or M2; 104 corner guards on 103 of the 103 held nets with guard sites

Its scratch route went 555, 86, 26, 6, 6 and then 1 violation for the
remaining passes of its 64, in 21 min 43 s (16.5 GB): a short on M2
between the rerouted ``net14651`` and the held
``u_result_port/g_lane[1].u_buffer/net14643`` at (10.057, 52.722) to
(10.103, 52.740), 54 nm below the guard at ``_0161_``'s corner that
round 1's check had put there. The guard left the net no legal way to its
pin but across the held wire. At d2af243 the scratch route's own count
stopped the stage, so the make ended there. From 5867e96 that count only
goes into the log, since the wired block's check judges the wires, and
the held net of such a violation is routed again as well.

Round 2's check found 32 violations beside its 66 nets, against R25's 70
beside 169 (R25's round 2 had routed both nets of each violation)::

    eco_def: 1332 violations in 58 reports, 32 beside the nets of this round; 20 nets to route again, 22 guard sites on held nets

Of the 32, 22 were corner spacing with a held net (6 on M2, 16 on M3), one
the short above, and 9 the markers on two rerouted nets' own wires that
every round of R25 and R27 has found in the same places (``net15136`` on M4
at (33.005, 151.632) um and ``clknet_leaf_13_clk_regs`` on M2 at (40.883,
183.510) um). Sign-off's ``routing`` check, which leaves out markers at its
tiles' edges, did not report those 9 on R25's block (``runs/r25_signoff.rst``),
so they keep the rounds from ending early but are not counted as misses here.

Round 3 routed the 20 nets with 126 guards on 114 held nets. Its scratch
route went 264, 34, 17, 8, 8 and then 6 for its remaining passes, at three
places on M2 where a rerouted net stood 1 nm inside the plain spacing of a
guard (``net14651`` at ``_0164_``'s guard, ``net14694`` at ``_0230_``'s and
``_1742_`` at ``_1666_``'s). The check of the wired block::

    eco_def: 733 violations in 30 reports, 19 beside the nets of this round; 11 nets to route again, 10 guard sites on held nets

Of the 19, 10 were corner spacing with a held net (4 on M2, 6 on M3) and 9
the markers on ``net15136`` and ``clknet_leaf_13_clk_regs``. Three of the 10
lay at a guard site of round 1, the three places above: the rerouted net had
no other way to its pin. So the corner-spacing violations beside the
rerouted nets went 104, 22 and 10 over three rounds, against R25's 104, 57
and 56.

4. Rule changed after round 3
-----------------------------

Round 4 had started when the run was stopped at 07:46. At commit d751521
a held net whose guard site of an earlier round is violated again is routed
again as well. Round 3's check was read again with that rule, the lines
that it had added to ``5_6_eco_sites.txt`` taken off first::

    eco_def: 733 violations in 30 reports, 19 beside the nets of this round; 14 nets to route again, 7 guard sites on held nets, 3 violations at a guard site of an earlier round

``eco_retry.tcl`` took the wires of the 14 nets off round 3's wired block
again, and the rounds were resumed at round 4 with ``make eco-route
ECO_FIRST_ROUND=4`` at d751521. A fresh ``make eco`` at d751521 would not
repeat R27's rounds 2 and 3 exactly, since the rule would have applied to
their checks as well.

Round 4 routed the 14 nets with 127 guards on 115 held nets. Its scratch
route kept 2 violations, ``net14651`` 1 nm inside the plain spacing of the
guard at ``_0161_``'s corner of round 1, to the end of its 64 passes. The
check of the wired block::

    eco_def: 486 violations in 20 reports, 11 beside the nets of this round; 5 nets to route again, 1 guard sites on held nets, 1 violations at a guard site of an earlier round

Of the 11, 2 were corner spacing with a held net: ``net14651`` against
``_0161_`` on M2 at (10.101, 52.776) um, at round 1's guard site (so
``_0161_`` is routed again in round 5), and ``lane[0].u_lane/u_staging/net11399``
against ``net27062`` on M3 at (166.482, 142.462) um, a new site. The other 9
are the markers on ``net15136`` and ``clknet_leaf_13_clk_regs``.

5. Where it stands
------------------

The corner-spacing violations beside the rerouted nets went 104, 22, 10
and 2 over four rounds (R25: 104, 57, 56). Round 5 was stopped in its
export at 08:23, to land this work; ``5_6_eco_retry.odb`` (round 4's wired
block with the wires of its 5 nets taken off) and ``5_6_eco_sites.txt``
(134 sites) stand in R27's build folder, from which ``make eco-route
ECO_FIRST_ROUND=5`` resumes. No ECO block came from R27 yet, so sign-off has
not judged it; the fill, final report and GDS come after the last round.

Open:

- The 9 markers on two rerouted nets' own wires are in every round's check,
  so the rounds never end early and always run to ``ECO_ROUTE_ROUNDS``.
  Sign-off's ``routing`` check did not report them on R25's block. Why the
  router's tile check finds them was not found.
- A round whose scratch route keeps a violation at a guard runs all 64 of
  its passes (about 15 extra minutes).
- With the rule of d751521 from round 1 on, a fresh ``make eco`` would take
  another path through rounds 2 and 3 than R27 did; it has not been run.
