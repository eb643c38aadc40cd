R24 Whole ``make signoff`` with the pass schedule, and the ECO block
====================================================================

1. Run
------

R24 was a whole ``make signoff NUM_CORES=12 BLOCK_RUN=R24`` from a clean
clone of commit bd24e6f, with an empty ``build/`` and ``HOME`` and no
swap, started on 2026-12-25 at 14:58:53 UTC on a machine with nothing else
heavy on it. It was the first whole run with the detailed route's pass
schedule inside the route stage (``ROUTE_STEPS`` = 1,
``flow/scripts/route_schedule.tcl``) and with ``grt_post.tcl``'s last slew
repair at a 35% margin (``GRT_POST_SLEW_MARGIN``). The route's memory was
read from ``/proc`` every 20 s (``VmRSS`` of the largest OpenROAD process)
and from the router's own ``DRT-0267`` lines.

Once the final block and its ``6_final.origin`` were written, the run's
``make`` was stopped before its views, and the checkout was brought to
commit bb4efc0, which changes only what comes after the final block: the
ECO stage is part of ``make signoff``, and sign-off, the views and the own
checks judge the ECO block (variant ``eco``). The flow's stages through
the final block are the same at both commits. ``make eco NUM_CORES=4
ECO_ROUTE_THREADS=8 BLOCK_RUN=R24`` then ran in the same checkout and
``build/`` from 19:48:05 (section 6).

2. Through the global route
---------------------------

Synthesis gave 147,700 cells and 21,791 um2, as in R20. Stage times from
the stage logs' own ``Elapsed time`` lines, with R20's beside them:

==============================  =========  ===========  =========
Stage                           R24        Peak memory  R20
==============================  =========  ===========  =========
``1_2_yosys``                   8 min 40   0.6 GB       5 min 54
``2_1_floorplan``               4 min 40   1.5 GB       2 min 51
``3_3_place_gp``                16 min 43  2.7 GB       10 min 05
``3_4_place_resized``           6 min 39   1.8 GB       4 min 53
``3_5_place_dp``                5 min 57   2.0 GB       4 min 28
``3_6_place_repair_timing``     8 min 01   2.0 GB       4 min 29
``4_1_cts``                     23 min 40  3.6 GB       12 min 27
``5_1_grt``                     50 min 25  5.5 GB       31 min 10
==============================  =========  ===========  =========

Every stage ran 1.3 to 1.9 times as long as R20's with nothing else on
the machine; the machine's own speed was not measured otherwise.

The global-route stage, from its log::

    grt_pre: repair margins setup 20 ps, hold 10 ps
    [INFO RSZ-0038] Inserted 35 buffers in 25 nets.
    [INFO RSZ-0040] Inserted 151 buffers.
    [INFO RSZ-0032] Inserted 86 hold buffers.
    source /work/r24/flow/scripts/grt_post.tcl
    [INFO RSZ-0032] Inserted 52 hold buffers.
    repair_design -verbose -slew_margin 35
    [INFO RSZ-0034] Found 145 slew violations.
    [INFO RSZ-0039] Resized 34 instances.
    [INFO RSZ-0038] Inserted 179 buffers in 111 nets.
    Took 180 seconds: repair_design -verbose -slew_margin 35
    worst slack max -17.50
    worst slack min -11.31

Up to the last hold repair the stage repeats R20 figure for figure. The
last slew repair, at 35% (208 ps), then found 145 pins over that margin
and inserted 179 buffers, and no timing repair comes after it: the
flow's view of the global-route block fell from R20's +20.09 ps of setup
and +8.45 ps of hold to -17.50 and -11.31 ps.

3. The global-route block, read
-------------------------------

A session of its own (a study, not part of the flow) read R24's
``5_1_grt.odb`` with the global routes' parasitics and the flow's SDC::

    worst slack max -21.53
    worst slack min -11.31
    tns max -254.78

The worst setup paths run from the ``scan_en`` port through its buffer
tree to the ``SE`` pins of the footprint pipes' clock gates
(``u_footprint/g_pipe[1].u_pipe/g_gate[9].u_gate/u_icg_split14/SE``,
-21.5 ps, 11 buffers, several of them the last repair's ``wire*`` and
``load_slew*``). The flow's SDC leaves ``scan_en`` free so that shift
paths get hold repair, so it times this path at the ``clk`` period;
sign-off's ``func`` mode holds ``scan_en`` at 0 and its ``shift`` mode
runs at 10 ns, so sign-off does not see this path at 0.889 ns. The worst
hold path is a scan path, ``read_select[8]`` to the ``SI`` pin of
``u_result_port/g_lane[1].u_buffer/g_entry[1].value[52]`` at FF
(-11.3 ps), which sign-off's ``shift`` mode does time.

In the same session a timing repair at the stage's margins (20 ps setup,
10 ps hold) after that slew repair gave the flow's view back::

    [INFO RSZ-0094] Found 49 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 15 buffers.
    [INFO RSZ-0046] Found 11 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    worst slack max 20.09
    worst slack min 10.00

and a slew repair at 35% after it found 4 pins (1 resized, 3 buffers)
with no change of slack. After legalisation and the incremental global
route, the view read +20.09 ps of setup and -0.99 ps of hold, with no
slew or capacitance violation at the limits. So the cause is the order
in ``grt_post.tcl``: its last repair is a slew repair, and nothing
repairs timing after it. That order is unchanged in the flow for now,
because R24's block is the one judged here; the ECO stage (section 6)
repairs what it left on the routed block.

4. Detailed route
-----------------

The route stage ran ``route_schedule.tcl`` through ORFS's ``run`` target
on 14 threads under jemalloc; ORFS's own ``route`` target then found
``5_2_route.odb`` newer than the global route and went on from it to the
fill cells. Each pass, from the script's and the router's lines:

======  ============================  ==========  ==========  =============
Pass    Entry                         Violations  Elapsed     Router's peak
                                      after it                so far (MB)
======  ============================  ==========  ==========  =============
0       ``7 0 3 8 0 8 0.95 1 1``      35,310      55 min 22   23,502
1       ``7 -2 8 8 32 16 0.95 0 0``   274         62 min 43   24,251
2       ``7 -5 8 8 32 16 0.95 0 0``   1           13 min 46   24,251
3       ``5 -1 8 16 64 32 0.95 0 0``  0           0 min 46    24,251
======  ============================  ==========  ==========  =============

The passes ran from 17:17:32 to 19:30:12, 2 h 12 min 40 s, and the
route stage from 17:08 to 19:31 (its log has no ``Elapsed time`` line,
because it runs through ORFS's ``run`` target). R23, the same schedule on
R22's global route, gave 35,752, 255, 7 and 0 violations in 2 h 12 min.
The largest resident size in ``/proc`` was 24.7 GB (24,722,528 kB at
18:41, in pass 1), against the goal of 40 GB with no swap. The antenna
check after the route::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

5. Final block
--------------

The final stage (fill, report with extraction, GDS) ended at 19:47:54;
``6_report`` took 15 min 39 s. The whole target had then run 4 h 49 min.
The flow's final report (``6_finish.rpt``, extracted, both corners
loaded)::

    worst slack max 11.42
    clk period_min = 877.58 fmax = 1139.50
    max slew violation count 0
    max fanout violation count 0
    max cap violation count 0
    setup violation count 0
    hold violation count 5

The worst hold path is the one of section 3, ``read_select[8]`` to the
``SI`` pin of ``g_entry[1].value[52]`` in lane 1's result buffer, at
-21.91 ps at FF.

Sign-off's timing and electrical checks alone then ran on this block
(``signoff run signoff/yuv_sampler.toml -D variant=base --only
slack,electrical -j 3``, at commit bb4efc0, beside the ECO), with these
results and misses in its words (shortened where marked)::

    FAIL  electrical   13 of 14 items passed, 758 s
            fail pending/slew/*: nothing fails under the pending row yuv_sampler:electrical:slew/*: remove the row
    FAIL  slack        38 of 42 items passed, 760 s
            fail hold/func/TT: -0.008915 ns (at least 0), [...]read_select[8]$_SDFFE_PN0P_/QN to [...]g_entry[1].value[52]$_DFF_P_/SI; 1 of 45140 endpoints miss
            fail hold/func/FF: -0.023616 ns (at least 0), [the same path]; 7 of 45140 endpoints miss, by 0.03132 ns in all
            fail hold/shift/TT: -0.008915 ns (at least 0), [the same path]; 1 of 45142 endpoints miss
            fail hold/shift/FF: -0.023616 ns (at least 0), [the same path]; 7 of 45142 endpoints miss, by 0.03132 ns in all
    figures: period_ns=0.889 setup_slack_ns=0.011423 hold_slack_ns=-0.023616

So every slew item passes, and R20's slew miss, which stood on a pending
row, is gone: the row is removed. Setup passes in both modes at every
corner. Hold misses on 7 endpoints at FF and 1 at TT, in both modes, the
worst the scan path above; this is the class that the ECO repairs.

6. ECO
------

``make eco`` started at 19:48:05 on R24's ``6_final.odb`` and its
extraction. The edits took 8 min (from the stage's log)::

    eco: before_setup_ps 11.42
    eco: before_hold_ps -23.62
    eco: before_setup_tns_ps 0.00
    eco: before_pass_through_hold_ps 6.62
    eco: electrical_misses_before 0
    eco: hold_threshold_swaps 5
    [INFO RSZ-0046] Found 108 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 108 hold buffers.
    eco: cells_added 110
    eco: cells_removed 0
    eco: cells_resized 5
    eco: cells_moved 0
    eco: nets_of_changed_cells 180
    eco: nets_rerouted 407
    eco: after_setup_ps 11.42
    eco: after_hold_ps 7.01
    eco: after_setup_tns_ps 0.00
    eco: after_pass_through_hold_ps 7.42

The flow's view of hold (-23.62 ps) agrees with sign-off's (-23.6 ps at
FF). The 5 threshold swaps keep their footprint, the legaliser placed the
110 new cells with every other cell locked, and no unchanged cell moved.
The pass-through inputs were already at +6.62 ps, over the +5 ps target,
and the edits' target (``ECO_HOLD_SLACK_MARGIN`` = 7 ps) left them at
+7.42 ps. The export and ``eco_def.py hold`` gave::

    eco_route_export: 407 changed nets
    eco_def: 161391 nets held as special nets, 960 regular nets left; to route: 407 changed nets and 313 whose wires lie within 72 of a changed cell on M1 or M2

The scratch route of the 720 nets (8 threads, ``eco_route_scratch.tcl``)
started at 19:59, from its log::

    [INFO DRT-0199]   Number of violations = 1063.
    [INFO DRT-0267] cpu time = 00:56:04, elapsed time = 00:07:33, memory = 4373.79 (MB), peak = 22138.42 (MB)
    [INFO DRT-0199]   Number of violations = 103.
    [INFO DRT-0267] cpu time = 01:09:04, elapsed time = 00:09:16, memory = 4307.62 (MB), peak = 22401.29 (MB)
    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:14:42, elapsed time = 00:18:35, memory = 5919.07 (MB), peak = 22401.29 (MB)
    eco_route_scratch: 0 violations after the route

Six passes, 18 min 35 s, a peak of 22.4 GB, and no violation left (R20's
ECO: 391 nets, four passes, 14 min 45 s). The wires of the 720 nets went
back into the ECO block at 20:25, which then had no net without wires and
no antenna violation::

    eco: wires of 720 nets written back
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The ECO stage ended at 20:40:50. The ECO block's final report
(``6_finish.rpt`` of variant ``eco``, extracted, both corners loaded)::

    worst slack max 11.63
    clk period_min = 877.37 fmax = 1139.77
    max slew violation count 0
    max fanout violation count 0
    max cap violation count 0
    setup violation count 0
    hold violation count 0

with the worst hold path at +1.76 ps. In the flow's view the ECO block
clears the final block's hold misses and keeps setup and slew; sign-off
has not judged it yet. Its ``6_final.origin`` reads ``R24+ECO bb4efc0``.

7. Views
--------

``make views NUM_CORES=4 FINAL_BLOCK=build/flow/results/asap7/yuv_sampler/eco``
wrote the ECO block's views from 20:40:55 to 20:47:46, at commit e4bc942,
without a flow stage. The LEF and the two Liberty models are committed
under ``views/``; their header names ``R24+ECO`` and commit bb4efc0. They
have not yet been read against the block (``make check-views``) or
compared by sign-off's ``rebuilt`` check.

8. Sign-off of the ECO block
----------------------------

On the same ``build/`` and checkout, brought to commit 8657e27 (which
changes no input of the flow), ``make signoff-checks SIGNOFF_ARGS="--release
--record"`` started at 21:15 UTC. The sign-off command refused the two
flags in one run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the make's own checks ran on, and ``signoff run signoff/yuv_sampler.toml
-D variant=eco -j 10 --record --out build/signoff/record`` was started
beside them. Its lines up to the point where it was stopped (section 9)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 138 s
    PASS  placement    4 of 4 items passed, 147 s
    PASS  bench        16 of 16 items passed, 179 s
    PASS  design       14 of 14 items passed, 182 s
    PASS  structure    7 of 7 items passed, 188 s
    PASS  coverage     3 of 3 items passed, 205 s
    PASS  mutants      2 of 2 items passed, 423 s
    PASS  equiv        6 of 6 items passed, 482 s
    PASS  grid         7 of 7 items passed, 636 s
    PASS  frozen       3 of 3 items passed, 814 s
    PASS  gatesim      24 of 24 items passed, 932 s
    PASS  macros       7 of 7 items passed, 1098 s
    PASS  lvs          7 of 7 items passed, 1100 s
    PASS  crossings    7 of 7 items passed, 1128 s
    PASS  electrical   13 of 13 items passed, 1296 s
    PASS  parasitics   3 of 3 items passed, 1306 s
    FAIL  slack        40 of 42 items passed, 1315 s
            fail hold/func/FF: -0.001017 ns (at least 0), lane[1].u_lane/u_convert/result_valid$_SDFF_PN0_/QN to lane[1].u_lane/u_convert/high_part[76]$_DFF_P_/SI; 1 of 45140 endpoints miss, by 0.001017 ns in all
            fail hold/shift/FF: -0.001017 ns (at least 0), (the same path); 1 of 45142 endpoints miss
    PASS  corners      11 of 11 items passed, 1316 s
    PASS  power        4 of 4 items passed, 1333 s
    PASS  ir           2 of 2 items passed, 1926 s
    FAIL  drc          3 of 5 items passed, 2018 s
            fail rule/M2.S.6: 8 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (22.60, 67.60) in yuv_sampler, (24.79, 74.66) in yuv_sampler, (29.22, 77.12) in yuv_sampler and 5 more; stock blocks have none
            fail rule/M3.S.6: 15 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (165.09, 142.32) in yuv_sampler, (164.15, 138.38) in yuv_sampler, (163.97, 143.08) in yuv_sampler and 12 more; stock blocks have none
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 2116 s
    PASS  clocks       16 of 16 items passed, 5782 s
    PASS  exceptions   3 of 3 items passed, 5782 s
    PASS  constrained  19 of 19 items passed, 5782 s
    PASS  sdc          21 of 21 items passed, 5785 s

The ``routing`` and ``timing`` checks had not reported, and the run wrote
no verdict and no ``runs/signoff.csv``. Every own check passed on the ECO
block (``build/signoff/own_checks.log``): ``check_floorplan.py`` (0
failures), SLVT 0.74% and gated flops 97.64%, the four-state reset
simulation, all 16 chains of ``scan_shift.py`` (lengths 1,426, 1,427 for
chains 7 and 14, 399 for chain 15), ``load_power.py`` (idle/full 14.7%,
partial/full 38.8%), ``clock_report.tcl`` at SS, TT and FF, and
``check_views.py`` (0 failures: at SS the models' outputs were at most
3.56 ps early and 37.81 ps late against limits of 8 and 40, at FF 4.75
and 18.14 ps against 8 and 20).

The DRC markers come from the ECO route. Every one of the 23 lies within
0.15 um of a wire of one of the 720 nets that the ECO routed, and
``signoff run ... -D variant=base --only drc`` on the final block, on the
same 98 windows, passed (``PASS drc 3 of 3 items passed``). At (77.15,
102.47) the M2 stub of ECO net ``net14574`` stands 3 nm across and 18 nm
down from the VIA12 pad of the held net ``lane[0].u_lane/u_convert/_2504_``,
and the router's own check on the ECO block (``drt::check_drc`` on a box
around it, where both are regular nets) finds it::

    violation type: Corner Spacing
        srcs: net:lane\[0\].u_lane/u_convert/_2504_ net:net14574
        bbox = (77.1530, 102.4560) - (77.1560, 102.4740) on Layer M2

In the scratch design the held nets are special nets, and the router's
route there reported no violation: it leaves out its corner-spacing and
end-of-line rules between a new wire and a held shape. On tiles of 20 um
around the ECO's wires the router's check also found end-of-line and
spacing violations beside the ECO's nets, and the sign-off ``routing``
check's tile reports, read before it was stopped, held 72 violations that
name an ECO net in its 21 um tiling, the same count in each of its
tilings, against 0 to 8 others that change from one tiling to the next.
A check of the whole die at once (``drt::check_drc`` without a box) reached
24.5 GB beside the sign-off run and was stopped by the kernel for memory; one 20 um tile took 23 to 32 s, and a
box of any size about 8 s more for loading.

The hold miss lies in the ECO's own view. In a fresh session of the
ECO's input (R24's final block with its extraction, ``flow.sdc`` sourced
after it, as ``eco.tcl`` does), the path reads -1.58 ps before any edit,
and still -1.58 ps after ``remove_fillers``, ``global_route
-start_incremental``, the port-register and clock-pin steps and
``repair_design``. The ECO's ``repair_timing -hold`` then found 108
endpoints under 7 ps, not this one, and ended at +7.01 ps; a fresh session
of the ECO's database (``5_4_eco.odb``) with the same extraction reads
-1.58 ps on the path, and one of the routed ECO block with its own
extraction -1.02 ps, equal to sign-off's -1.017 ps. The resizer times with
its own estimates of every net rather than the extraction that was read,
and in that view the path had more than 7 ps. Neither the path's data
net nor any net of its launch or capture clock was among the 720 nets
that the ECO routed.

9. Changes after the sign-off of the ECO block
----------------------------------------------

- Commit cff2ab2: the ECO's detailed route runs in rounds. After the
  wires of a round are written back, the router's own check runs on the
  wired block itself (``eco_drc.tcl``), on the 20 um tiles that the
  round's new wires touch (80 for R24's 720 nets), in four sessions side
  by side. Every net of a violation that names a net of the round is
  routed again in the next round (``eco_def.py drc``, ``eco_retry.tcl``),
  where both nets of the pair are regular nets, at most three rounds in
  all. ``5_6_eco_rounds.txt`` lists each round. On the check reports of
  three of R24's tiles the step named 17 nets to route again from 59
  violations, 13 of them beside the ECO's nets, and it stops on a report
  line that it cannot parse.
- The ECO's hold margin went to 12 ps in the same commit and back to 7 ps
  in commit d983b8f: at 12 ps the ECO inserted 1,909 cells, swapped 64
  and left 7,941 nets to route, and that run was stopped in its scratch
  route. The margin was not the cause (section 8).
- The sign-off record run, started at 21:17, was stopped at 23:32 during
  its ``routing`` check: with about 22 GB of its own it had left too
  little memory for the first run of the ECO's rounds, whose scratch route
  the kernel stopped at 23:13:44 (``Out of memory: Killed process ...
  anon-rss:20385488kB``).

10. What is open
----------------

- A whole sign-off of an ECO block: the run of section 8 was stopped
  before ``routing`` and ``timing`` reported, so no verdict and no
  ``runs/signoff.csv`` came from it. Its own checks all passed. ``make
  source-dates`` was tried on a kept build for the first time in R25
  (``runs/r25_eco_rounds.rst``): every flow stage through R24's final block
  was found up to date, and only the ECO ran.
- The hold miss and the DRC markers of the ECO block (section 8), which
  R25 takes up.
- ``grt_post.tcl``'s order (section 3): a timing repair after its last
  slew repair restored the flow's view on R24's global route, but the
  flow keeps the order of R24's run while R24's block is the one judged.
- The stage time of the route (section 4) is not in
  ``build/signoff/duration.txt``, because the route stage's log has no
  ``Elapsed time`` line.
