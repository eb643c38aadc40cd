R10 Whole ``make signoff`` from a clean checkout
================================================

1. Run
------

A clean clone of commit bbe41d5, with an empty ``build/`` and an empty
``HOME``, ran ``make signoff NUM_CORES=12`` from 2026-12-24 04:32 UTC to
09:25 UTC. At that commit the target builds the flow through the final
block's GDS (variant ``base``), then runs ``signoff run`` (``-j 10``) side
by side with the project's own checks. The target ended with exit status 0.

``build/signoff/duration.txt`` of the run (``scripts/stage_times.py``)::

    make signoff wall time: 292.9 min (2026-12-24 04:32 to 09:25 UTC)
      base/1_2_yosys                            5.5 min
      base/2_1_floorplan                        3.1 min
      base/3_3_place_gp                         9.5 min
      base/3_4_place_resized                    3.5 min
      base/3_5_place_dp                         4.4 min
      base/3_6_place_repair_timing              8.3 min
      base/4_1_cts                             19.1 min
      base/5_1_grt                             29.8 min
      base/5_2_route                          144.6 min
      base/6_report                             9.9 min
      flow stages together: 241.6 min
      untimed (no 'Elapsed time' line): base/1_3_scan_replace.log
      untimed (no 'Elapsed time' line): base/clock_report_fast.log
      untimed (no 'Elapsed time' line): base/clock_report_slow.log
      untimed (no 'Elapsed time' line): base/clock_report_typical.log

(Stages under 1.1 minutes are left out of this excerpt.) The flow reached
the final block's GDS at 08:35, 4 h 2 min after the start; ``signoff run``
took 50 minutes from there (08:35 to 09:25) and the own checks 28 (08:35
to 09:03). The four untimed logs belong to the scan swap and the flow's
own clock reports, which print no elapsed time.

Detailed routing, 12 threads: 18,974 / 2,252 / 1,278 / 39 / 7 / 7 / 0
violations at the end of passes 0 to 6, 1,461,428 vias, 2 h 16 min by the
router's own count, peak 47.7 GB. The flow's final report (OpenRCX
extraction): setup +4.58 ps, TNS 0. Every figure through the final report
equals R09's, and the flow's ``final_all`` image of this run is the same
file, byte for byte, as ``runs/layout_routed_r09.png``.

2. Sign-off
-----------

The run's own lines (``build/signoff/full.log``; notes shortened where
marked)::

    signoff 1.6d: yuv_sampler (block, asap7)
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 59 s
    PASS  placement    4 of 4 items passed, 75 s
    PASS  structure    7 of 7 items passed, 91 s
    PASS  bench        16 of 16 items passed, 94 s
    PASS  design       14 of 14 items passed, 114 s
    PASS  crossings    7 of 7 items passed, 231 s
    PASS  coverage     3 of 3 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 247 s
    PASS  mutants      2 of 2 items passed, 293 s
    PASS  lvs          7 of 7 items passed, 496 s
    PASS  grid         7 of 7 items passed, 617 s
    PASS  gatesim      24 of 24 items passed, 736 s
    PASS  parasitics   3 of 3 items passed, 752 s
    PASS  electrical   13 of 13 items passed, 753 s
    PASS  slack        42 of 42 items passed, 757 s
    PASS  corners      11 of 11 items passed, 757 s
    PASS  power        4 of 4 items passed, 780 s
    PASS  macros       7 of 7 items passed, 786 s
    OPEN  rtl          5 of 6 items passed, 1052 s
            fail registers: 78 of 22323 registers' next states differ from the RTL:
            lane[0].u_lane.u_convert.accumulator[102], ... and 73 more [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1070 s
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
            note: 47586 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1150 s
    PASS  routing      6 of 6 items passed, 1657 s
    PASS  exceptions   3 of 3 items passed, 3007 s
    PASS  clocks       16 of 16 items passed, 3007 s
    PASS  constrained  19 of 19 items passed, 3007 s
    PASS  sdc          21 of 21 items passed, 3015 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_probe_rate_pct=100 bench_cycles=1323 ... synth_cells=1.4438e+05
             die_area_um2=45713 core_area_um2=43806 cell_area_um2=23186
             wire_length_um=7.8919e+05 power_mw=127.47 period_ns=0.889
             setup_slack_ns=0.004585 hold_slack_ns=0.001735 timed_endpoints=92626
             exceptions=22 excepted_endpoints=1204 max_delays_ns=4.889
    SIGNOFF OPEN yuv_sampler (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

The only miss is the ``rtl`` check's ``registers`` item, on its tool row in
``signoff/pending``: the same 78 registers as in R06 and R09. The
``record`` check compared the run's 20 figures with ``runs/signoff.csv``
(written by R09's ``--record`` run) and found every one within its
tolerance.

Items read from the run's ``report.json``:

- setup, ``func``: +4.6 ps at SS (``u_footprint/g_pipe[1].u_pipe/s7[240]``),
  +138 ps at TT, +195 ps at FF; ``shift``: +670 ps at SS.
- hold: +1.7 ps at FF, +5.6 ps at SS, +5.7 ps at TT (``pt_in_data[417]``
  into the pass-through's first stage, both modes).
- static IR drop: 2.23% on VDD (15.6 mV, at ``sram_clkbuf_5``) and 2.90% on
  VSS (20.3 mV, at a clock buffer of lane 1's filter), limit 3%.

3. Own checks
-------------

From ``build/signoff/own_checks.log`` of the same run, on its final block
(``6_final.odb``, ``6_final.v`` and OpenRCX's ``6_final.spef``):

- ``check-utilization``: 58.5% (planned 50 to 70), 16 of 16 scan chains
  complete, 21,791 of 21,791 flops on them: PASS.
- ``check-shares``: SLVT 2.07% (at most 28%), gated flops 97.64% (at least
  90%): PASS.
- ``four-state``: 400 core and 89 ring cycles, no control output unknown
  after reset: PASS.
- ``scan-shift``: 16 of 16 chains with no mismatch (15 chains of 1,426 or
  1,427 flops, the ring chain of 399): PASS.
- ``load-power`` (TT, extracted): idle/full 14.8% (limit 15%), partial/full
  38.9% (limit 40%), from 8.038, 21.113 and 54.254 mW of standard-cell
  power: PASS.
- ``clock-report`` at SS, FF and TT: the same tables as R09's. The ``clk``
  port registers lie at most 32.0 ps (SS) and 32.8 ps (TT) from the mean
  register arrival (limit 44.45 ps; mean 494.2 ps at SS, 349.6 ps at TT);
  the largest clock-pin slew at TT is 58.8 ps, on the ring clock's gates
  (limit 60 ps), and 43.8 ps at the SRAM clock pins.

4. Not done
-----------

- The ECO stage (``make eco``) was not run; the block that sign-off judged
  needs none. Holding unchanged cells in place during its legalisation is
  still not written into ``flow/scripts/eco.tcl``.
- ``signoff run`` was run without ``--record``; ``runs/signoff.csv`` stays
  as R09 wrote it, and this run's ``record`` check passed against it.
