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

Rounds 3 to 5 were running when this record was last written.
