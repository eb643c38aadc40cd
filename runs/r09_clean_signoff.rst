R09 Clean-checkout build and the whole sign-off run
===================================================

1. Run
------

A clean clone of commit 62f28ab, with an empty ``build/`` and an empty
``HOME``, ran ``make signoff NUM_CORES=12`` from 2026-12-23 22:12 UTC. At
that commit the target built the flow through the final report and GDS,
then the ECO stage, then ``signoff run`` beside the own checks.

The flow through the final block's GDS took 4 h 1 min (22:12 to 02:13).
Stage times from ``scripts/stage_times.py`` on the run's logs:

===================================  ==========  ===============================================
Stage                                Minutes     Result
===================================  ==========  ===============================================
synthesis and scan swap              7           144,379 cells (the netlist of R06 and R08)
floorplan, macros, taps, grid        4.5
placement and repair                 27          the same database as R08
clock tree and hold repair           19          11,272 hold buffers, setup -29.6 ps, hold +9.6 ps
global route and repair              27          no overflow, setup -5.7 ps, hold +10.0 ps
detailed route                       147         0 violations after 6 passes
fill, final report (OpenRCX), GDS    9.4         setup +4.58 ps, TNS 0 (flow's view, extracted)
===================================  ==========  ===============================================

Detailed routing, 12 threads, peak 48.9 GB (with 24 GB of swap on the
machine): 18,974 / 2,252 / 1,278 / 39 / 7 / 7 / 0 violations at the end of
passes 0 to 6, wire length 789,192 um, 1,461,428 vias. Every figure through
detailed routing equals R08's: the flow repeats exactly at a pinned thread
count.

2. ECO stage, stopped
---------------------

The ECO stage (``flow/scripts/eco.tcl``) read the final block with its
extraction for both corners. Before it: setup +4.58 ps, hold -4.32 ps in
the flow's view. It moved no port register and no clock pin (none was off
the flow's limits), inserted 8 slew buffers and 67 hold buffers (65
endpoints under its 6 ps margin) and swapped one pair of pins. The
detailed placement that followed moved their neighbours by 892.6 um in all
(8.9 um at most), so 3,197 nets were touched and 3,122 lost their wires for
75 new cells. The incremental global route of those nets was still running
22 minutes later, with the non-default rule dropped on a few pixel-port
clock nets for congestion, when the run was stopped at 02:48. Its detailed
route would have gone over the whole block again (R06's took over an hour
and did not finish).

The run was stopped because sign-off had already judged the block before
the ECO (section 3) and found none of the misses that the ECO is there for,
and because the ECO's route and the sign-off run after it could not end
within the session. Commit 4a04e18 makes the flow's final block (variant
``base``) the block that ``make signoff`` builds and sign-off judges;
``make eco`` stays as a stage for misses.

3. Sign-off on the final block
------------------------------

First, ``signoff run --only ir,slack,clocks,electrical`` (configuration of
62f28ab, whose ``[files]`` named the ECO variant; the final block stood in
for it in a separate checkout) ran on the final block: every item of ir,
slack and electrical passed, and each of these checks failed only on its
own pending row, with "nothing fails under the pending row: remove the
row". The run was stopped before its clocks check ended.

Then the whole ``signoff run`` with the configuration of commit 4a04e18
(``[files]`` naming the final block, the pending rows removed) ran on 12
cores from 02:49, with ``--record``. Its own lines::

    PASS  lock, size, placement, structure, bench, design, coverage, equiv,
          mutants, grid, lvs, macros, crossings, gatesim, power, parasitics,
          electrical, slack, corners, drc, ir, routing
    N/A   rebuilt, frozen, antenna (the kit has no antenna rules)
    OPEN  rtl          5 of 6 items passed
            fail registers: 78 of 22323 registers' next states differ from the RTL [open: tool: ...]
    PASS  ir           2 of 2 items passed, 1122 s
    PASS  routing      6 of 6 items passed, 1784 s
    PASS  drc          3 of 3 items passed, 1080 s
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
            note: 47586 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 3398 s
    PASS  constrained  19 of 19 items passed, 3399 s
            note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
    PASS  clocks       16 of 16 items passed, 3399 s
    PASS  sdc          21 of 21 items passed, 3401 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   levels, faults; record: 18 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=1.4438e+05 die_area_um2=45713 cell_area_um2=23186
             wire_length_um=7.8919e+05 power_mw=127.47 period_ns=0.889
             setup_slack_ns=0.004585 hold_slack_ns=0.001735 timed_endpoints=92626
    SIGNOFF OPEN yuv_sampler (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 57 minutes (02:49 to 03:46), the timing audits (clocks, sdc,
constrained, exceptions) last. ``runs/signoff.csv`` holds its figures.
Every miss of R06 is gone: IR drop, setup, hold, clock slew, the port
register's skew and the data slew. The only open item under sign-off is
the ``rtl`` tool row; the cell count, which the size check passes against
the lock, stays open in ``signoff/pending`` against the specification.

Figures read from the run's own files: setup slack +4.6 ps at SS in
``func`` (``u_footprint/g_pipe[1].u_pipe/s7[240]``), +138 ps at TT and
+195 ps at FF; hold +1.7 ps at FF and +5.6 ps at SS and TT (the pass
through's stage-1 data); static drop 15.6 mV (2.23%) on VDD and 20.3 mV
(2.90%) on VSS at 127 mW. R06's grid read 15.9% and 14.8%. The project's
grid study had put the new grid at 1.5% on this placement: it read low,
since sign-off's VSS drop is about twice the study's.

4. Own checks on the final block
--------------------------------

From a checkout of commit 4a04e18 on R09's final block (``base`` variant,
``6_final.odb`` with its OpenRCX extraction), while the sign-off run was
going:

- ``check-utilization``: utilization 58.5% (planned 50 to 70), 16 of 16
  scan chains complete, 21,791 of 21,791 flops on them: PASS.
- ``check-shares``: 162,786 standard cells; SLVT 2.07% (at most 28%),
  gated flops 97.64% (at least 90%): PASS.
- ``four-state``: no control output unknown after reset (400 core and 89
  ring cycles): PASS.
- ``scan-shift``: all 16 chains shift their patterns with no mismatch (15
  chains of 1,426 or 1,427 flops, the ring chain of 399): PASS.
- ``load-power`` (TT, extracted), standard cells without the SRAMs::

    Load           Window ns   Total mW   SRAM mW  Cells mW
    idle              1333.5     57.483    49.445     8.038
    partial_load       917.4     70.602    49.489    21.113
    workload_full      689.9    103.817    49.562    54.254
    idle/full              14.8%   limit 15%   PASS
    partial_load/full      38.9%   limit 40%   PASS

- ``clock-report`` at SS, FF and TT: the clk port registers lie at most
  32.0 ps (SS) and 32.8 ps (TT) from the mean register arrival (limit
  44.45 ps); the largest clock-pin slew at TT is 58.8 ps, on the ring
  clock's gates (limit 60 ps), the SRAM clock pins 43.8 ps.

The routed layout picture ``runs/layout_routed_r09.png`` is the flow's own
``final_all`` image, written by the ORFS final report of this run.

5. Not done
-----------

- ``make signoff`` as of commit 4a04e18 has not run whole from a clean
  checkout. Its flow part is the one measured above (4 h 1 min at 12
  threads), and its sign-off part is the run of section 3.
- The ECO stage's detailed placement moves neighbours of new cells. Holding
  unchanged cells in place during that legalisation (LOCKED, then PLACED
  again) would leave only the new cells' nets to route; not written yet.
