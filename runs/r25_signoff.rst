R25 Whole sign-off of the ECO block, with --record
==================================================

1. Run
------

``signoff run signoff/yuv_sampler.toml -D variant=eco -j 8 --record --out
build/signoff/record`` ran at commit d4df2d0 on the ``build/`` of run R25
(``runs/r25_eco_rounds.rst``): R24's final block from ``make signoff`` of
commit bd24e6f, with the ECO of commit 441bc76 (``6_final.origin``:
``R24+ECO 441bc76``). The views under ``views/`` at d4df2d0 are R25's,
written by ``make views FINAL_BLOCK=build/flow/results/asap7/yuv_sampler/eco``
just before. ``signoff/pending`` at d4df2d0 holds three rows for the ECO
route's corner-spacing markers (``drc`` rule/M2.S.6 and rule/M3.S.6, and
``routing``), with R25's figures from ``--only drc`` and the ECO's own
router check. The run started at 04:38:15 UTC on 2026-12-26 and ended at
06:46:19 (2 h 8 min), beside R27's ECO route (``runs/r27_eco_guard_sites.rst``);
the machine's used memory, sampled every 30 s, peaked at 45.6 GB with both.

It is the first sign-off of an ECO block that ran whole. It ended::

    SIGNOFF OPEN yuv_sampler (not signed off): 29 passed; open: routing, drc; not applicable: antenna, levels, record

2. Checks
---------

In the run's order, with its own times::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 140 s
    PASS  placement    4 of 4 items passed, 146 s
    PASS  bench        16 of 16 items passed, 183 s
    PASS  structure    7 of 7 items passed, 186 s
    PASS  design       14 of 14 items passed, 204 s
    PASS  coverage     3 of 3 items passed, 290 s
    PASS  equiv        6 of 6 items passed, 475 s
    PASS  mutants      2 of 2 items passed, 497 s
    PASS  grid         7 of 7 items passed, 573 s
    PASS  crossings    7 of 7 items passed, 674 s
    PASS  macros       7 of 7 items passed, 762 s
    PASS  frozen       3 of 3 items passed, 835 s
    PASS  parasitics   3 of 3 items passed, 1137 s
    PASS  electrical   13 of 13 items passed, 1138 s
    PASS  slack        42 of 42 items passed, 1154 s
    PASS  corners      11 of 11 items passed, 1160 s
    PASS  lvs          7 of 7 items passed, 1209 s
    PASS  gatesim      24 of 24 items passed, 1311 s
    PASS  power        4 of 4 items passed, 1710 s
    PASS  ir           2 of 2 items passed, 2237 s
    OPEN  drc          3 of 5 items passed, 2583 s
    PASS  rtl          7 of 7 items passed, 2594 s
    PASS  exceptions   3 of 3 items passed, 5454 s
    PASS  clocks       16 of 16 items passed, 5455 s
    PASS  constrained  19 of 19 items passed, 5456 s
    PASS  sdc          21 of 21 items passed, 5461 s
    OPEN  routing      5 of 7 items passed, 7395 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 262 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared

The two open checks, shortened::

    fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (9.41, 57.11) in yuv_sampler, (16.91, 48.16) in yuv_sampler; stock blocks have none [open: ...]
    fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (163.97, 143.08) in yuv_sampler, (165.01, 141.92) in yuv_sampler, (22.67, 70.30) in yuv_sampler and 3 more; stock blocks have none [open: ...]
    note: the deck ran on 98 of the die's 486 windows; --seed draws others
    fail rules/Corner_Spacing/M2: 11 in .../routing/violations.txt: [...] at 21.660 48.267 um, [...] at 166.093 117.819 um, [...] at 137.268 99.729 um and 8 more [open: ...]
    fail rules/Corner_Spacing/M3: 45 in .../routing/violations.txt: [...] at 22.419 178.987 um, [...] at 134.343 79.081 um, [...] at 20.511 63.266 um and 42 more [open: ...]

The ``routing`` check's 56 markers are the 56 corner-spacing violations
between a rerouted and a held net that the ECO's own check found after R25's
third round, and nothing else: the 9 markers that the ECO's tile check also
gave, on two rerouted nets' own wires (``net15136`` on M4 at (33.005,
151.632) um and ``clknet_leaf_13_clk_regs`` on M2 at (40.883, 183.510) um),
are not among them. ``drc``'s 8 markers lie in the 98 windows drawn.

3. Figures
----------

From the run's ``report.json``:

==============================  =============================================
Setup slack                     +10.95 ps (``func``, SS), from the texel
                                return slots into lane 1's Cb RAM write data
Hold slack                      +6.16 ps (``func`` and ``shift``, FF), lane
                                0's luma read pointer into its RAM's address
Hold slack at SS, TT            +8.99 ps, +13.67 ps
Clock port skew                 31.0 ps at SS (limit 44.45), 2,033 port
                                registers; clock slew 34.2 ps at TT (limit 60)
Clock insertion (mean, clk)     515.5 ps SS, 365.3 ps TT, 280.0 ps FF
Power (full load, TT)           127.3 mW, of it 73.6 mW SRAM (estimate)
IR drop                         VSS 2.12% (14.9 mV), VDD 2.04% (14.3 mV),
                                limit 3%
Cells, utilisation              161,765 placed, 58.5%; cell area 23,183 um2
ECO                             111 cells added, 5 resized, 0 moved, 0
                                removed; 806 nets rerouted (``frozen``)
Wire length                     797,805 um, 1,490,135 vias
Router markers                  56 (``routing``); DRC deck 8 (``drc``)
==============================  =============================================

``runs/signoff.csv`` was written by this run (R15's figures before).

4. Open
-------

- ``routing`` and ``drc`` fail only on the ECO route's corner spacing, on
  the pending rows. Run R27 (``runs/r27_eco_guard_sites.rst``) changes the
  rounds so that a held net keeps its wires and gets a guard at the
  violated corner.
- ``--release`` has not been run on this block; it would fail on the two
  open checks, since nothing may be open for a release.
