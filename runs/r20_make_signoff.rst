R20 Whole ``make signoff`` with wide route windows (and R19)
===========================================================

1. Runs
-------

R19 was a whole ``make signoff NUM_CORES=12 BLOCK_RUN=R19`` from a clean
clone of commit 372e759, with an empty ``build/`` and ``HOME`` and no
swap, started on 2026-12-24 at 23:44 UTC. It was the first run with the
global-route repair of ``grt_post.tcl``, the buffers on the scan inputs and
the detailed router on a gcell grid of 1.14 um (``ROUTE_GCELL_SCALE`` = 2).
The machine was shut down during its first detailed-route pass, about
1 h 40 min in, and its build folder was lost with it. The figures that were
read from its logs while it ran are given below; its logs are gone.

R20 is the same run from a clean clone of commit 20dcf39, which adds only
the ECO's route scripts (section 5) to 372e759 and changes nothing that
``make signoff`` runs before the sign-off. It started on 2026-12-25 at
01:31:45 UTC, with an empty ``build/`` and ``HOME`` and no swap, and ran
on a machine with nothing else heavy on it. The route's memory was read
from ``/proc`` every 20 s (``VmRSS`` of the largest OpenROAD process) and
from the router's own ``DRT-0267`` lines.

2. Through the global route
---------------------------

Synthesis gave 147,700 cells and 21,791 um2 (R15: 147,692 and 21,785).
Stage times from the stage logs' own ``Elapsed time`` lines:

==============================  =========  ===========
Stage                           Elapsed    Peak memory
==============================  =========  ===========
``1_2_yosys``                   5 min 54   0.6 GB
``2_1_floorplan``               2 min 51   1.5 GB
``3_3_place_gp``                10 min 05  2.7 GB
``3_4_place_resized``           4 min 53   1.8 GB
``3_5_place_dp``                4 min 28   2.0 GB
``3_6_place_repair_timing``     4 min 29   2.0 GB
``4_1_cts``                     12 min 27  3.6 GB
``5_1_grt``                     31 min 10  5.5 GB
==============================  =========  ===========

The global-route stage, from its log (R19's log gave the same lines and
figures)::

    grt_pre: repair margins setup 20 ps, hold 10 ps
    [INFO RSZ-0038] Inserted 35 buffers in 25 nets.
    [INFO RSZ-0040] Inserted 151 buffers.
    [INFO RSZ-0032] Inserted 86 hold buffers.
    [INFO RSZ-0032] Inserted 52 hold buffers.
    worst slack max 20.09
    worst slack min 8.45

The stock repair after the global route repaired setup and hold (151
buffers, 86 hold buffers); ``grt_post.tcl`` then read the global routes'
parasitics, sourced the SDC again so that the port budgets count from the
routed clock arrivals, repaired 35 slew buffers and 52 more hold buffers,
and left the flow's view at +20.09 ps of setup and +8.45 ps of hold
(R15 at the same point: +0.2 ps of setup). The incremental global route
had no overflow.

3. Detailed route
-----------------

The route started at 02:50:45 on 12 threads under jemalloc, on a grid of
154 x 229 gcells of 1.14 um::

    route_gcells: 154 x 229 gcells of 1140 x 1140 dbu

Each pass, from the router's log:

======  =============  ==========  ============================
Pass    Violations     Elapsed     Router's peak so far (MB)
        after it
======  =============  ==========  ============================
0       35,752         40 min 22   23,320
1       4,046          53 min 52   23,972
2       3,212          46 min 11   23,972
3       77             41 min 17   23,972
4       11             0 min 38    23,972
5       10             0 min 11    23,972
6       10             0 min 00    23,972
7       0              20 min 15   32,290
======  =============  ==========  ============================

The router's last line and the stage's own::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 37:15:50, elapsed time = 03:22:51, memory = 7281.16 (MB), peak = 32289.84 (MB)
    Elapsed time: 3:29:39[h:]min:sec. CPU time: user 137438.36 sys 796.65 (1098%). Peak memory: 33064796KB.

Passes 4 to 6 (the router's "guides tiles" iterations) worked only
around the 77 and 11 violations left; pass 7 (a "stubborn tiles"
iteration) took 20 min for the last 10, and set the route's peak.

The largest resident size was 33.1 GB (the stage's ``Peak memory`` line;
31.5 GiB in ``/proc`` at 06:19, in pass 7). In passes 0 to 3 it stayed at
or below 23.4 GiB (router's count 23,972 MB). R15, on the stock grid,
peaked at 44.4 GB. The goal of 40 GB without swap is met, with 7 GB to
spare, and the route ended with no violation.

The time is the cost. The route took 3 h 30 min, against R15's 2 h 15 min
on the stock grid with ten passes. Passes 0 to 3 each ran through the
whole die and took 40 to 54 min (R12 measured 36 min for a first pass on
the stock grid at 12 threads). A window of seven 1.14 um gcells has four
times the area of a stock window, and with 3,212 violations left after
pass 2 spread over the die, most windows held at least one, which fits
pass 3 taking as long as the first ones; the router's own per-window
figures were not read. With the flow before it (1 h 19 min to the route)
and the final report, views and sign-off after it (about 1 h 25 min in
R15), a whole ``make signoff`` at this setting takes about 6 h 15 min.

4. Final block and sign-off, as far as it had run
--------------------------------------------------

The flow's final report (``6_finish.rpt``, extracted, both corners
loaded)::

    worst slack max 21.03
    clk period_min = 867.97 fmax = 1152.12
    u_sequencer/g_lane[1].u_lane/_2956_/A  320.00  326.46   -6.46 (VIOLATED)
    u_sequencer/g_lane[1].u_lane/hold18171/Y  320.00  325.95   -5.95 (VIOLATED)
    setup violation count 0
    hold violation count 0
    Design area 25591 um^2 58% utilization.

The flow ended at 06:31:44, 5 h 0 min after the start (detailed route
02:50:45 to 06:20:27), and the views at 06:35. ``signoff run`` then
started beside the own checks. When this record was written its log
(``build/signoff/full.log``) held these results::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  rebuilt      0 of 3 items passed, 2 s
    PASS  size         2 of 2 items passed, 63 s
    PASS  placement    4 of 4 items passed, 71 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  bench        16 of 16 items passed, 94 s
    PASS  coverage     3 of 3 items passed, 113 s
    PASS  crossings    7 of 7 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 204 s
    PASS  mutants      2 of 2 items passed, 301 s
    PASS  lvs          7 of 7 items passed, 570 s
    PASS  parasitics   3 of 3 items passed, 644 s
    FAIL  electrical   11 of 14 items passed, 644 s
    FAIL  slack        42 of 44 items passed, 656 s
    PASS  corners      11 of 11 items passed, 659 s
    PASS  grid         7 of 7 items passed, 678 s
    PASS  macros       7 of 7 items passed, 875 s
    PASS  gatesim      24 of 24 items passed, 878 s
    PASS  power        4 of 4 items passed, 960 s
    PASS  rtl          7 of 7 items passed, 1364 s
    PASS  drc          3 of 3 items passed, 1377 s
    PASS  ir           2 of 2 items passed, 1494 s
    PASS  routing      6 of 6 items passed, 2118 s

with these misses, in sign-off's words (shortened where marked)::

    fail views/yuv_sampler.lef: differs from build/views/yuv_sampler.lef
    fail views/yuv_sampler_ss.lib: 7580 entries differ from build/views/yuv_sampler_ss.lib: [...]
    fail views/yuv_sampler_ff.lib: 7407 entries differ from build/views/yuv_sampler_ff.lib: [...]
    fail pending/port_buffers: nothing fails under the pending row yuv_sampler:electrical:port_buffers: remove the row
    fail slew/func/SS: 2 pins over; worst u_sequencer/g_lane[1].u_lane/_2956_/A 0.3265 ns (at most 0.32), u_sequencer/g_lane[1].u_lane/hold18171/Y 0.3259 ns (at most 0.32) [...]
    fail slew/shift/SS: 2 pins over; [the same two pins]
    fail pending/setup/func/SS: nothing fails under the pending row yuv_sampler:slack:setup/func/SS: remove the row
    fail pending/hold/*: nothing fails under the pending row yuv_sampler:slack:hold/*: remove the row

So every timing item passes in both modes at SS, TT and FF, and the port
buffer on ``scan_in[15]`` is there. ``rebuilt`` failed because the
committed views were R15's; the LEF differs from R20's only in its header
line, and R20's views are committed with this record. The three pending
rows under which nothing failed are removed. The slew miss is the same
class as R15's: in ``grt_post.tcl`` the second hold repair (52 buffers)
came after the second slew repair, so ``hold18171`` was never checked for
slew; the script now repairs slew once more after the hold repair.

``clocks``, ``faults`` and ``record`` had not ended, so the run has no
verdict here. Of the own checks, ``check-utilization`` (58.4%, 16 of 16
chains), ``check-shares`` (SLVT 0.73%, gated flops 97.64%), ``four-state``,
``scan-shift`` (16 of 16 chains), ``check-views`` and ``load-power`` had
passed::

    idle/full              14.7%   limit 15%   PASS
    partial_load/full      38.8%   limit 40%   PASS
    check_views: PASS (0 failures)

and ``clock-report`` had not ended.

5. ECO on R20's final block
---------------------------

``make eco NUM_CORES=4 ECO_ROUTE_THREADS=6`` ran in R20's checkout from
06:31, beside the views and the sign-off run, on R20's ``6_final.odb``
and its extraction. The edits took 6 min (from the stage's log)::

    eco: before_setup_ps 21.03
    eco: before_hold_ps 1.33
    eco: before_pass_through_hold_ps 6.06
    eco: electrical_misses_before 2
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    eco: hold_threshold_swaps 8
    [INFO RSZ-0046] Found 65 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 26 hold buffers.
    eco: cells_added 61
    eco: cells_removed 0
    eco: cells_resized 9
    eco: cells_moved 0
    eco: nets_of_changed_cells 98
    eco: nets_rerouted 241
    eco: after_setup_ps 21.03
    eco: after_hold_ps 7.00
    eco: after_pass_through_hold_ps 7.46

The resizer reports 26 hold buffers; the stage counts 61 new instances,
all named ``hold*``, so some of its buffers are chains. The 8 threshold
swaps keep their footprint, and no unchanged cell moved: the legaliser
placed the 70 new and resized cells with every other cell locked. 98
nets lost their wires to the edits and 143 new nets have none, so 241
nets are to be routed (``nets_rerouted``). The pass-through inputs were
already at +6.06 ps in the flow's view, over the +5 ps target, and
sign-off's ``slack`` passed them on the final block. The hold target of
the edits (``ECO_HOLD_SLACK_MARGIN`` = 7 ps) drives the hold buffers.

The export and ``eco_def.py hold`` gave::

    eco_route_export: 241 changed nets
    eco_def: 161492 nets held as special nets, 631 regular nets left; to route: 241 changed nets and 150 whose wires lie within 72 of a changed cell on M1 or M2

The scratch route (6 threads) of the 391 nets, from its log::

    [INFO DRT-0199]   Number of violations = 514.
    [INFO DRT-0267] cpu time = 00:34:48, elapsed time = 00:07:14, memory = 4656.85 (MB), peak = 19232.82 (MB)
    [INFO DRT-0199]   Number of violations = 66.
    [INFO DRT-0267] cpu time = 00:35:43, elapsed time = 00:07:07, memory = 5818.54 (MB), peak = 19732.69 (MB)
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:11:52, elapsed time = 00:14:45, memory = 2866.31 (MB), peak = 19732.69 (MB)
    eco_route_scratch: 0 violations after the route

Four passes, 14 min 45 s, a peak of 19.7 GB, and no violation left. The
wires of the 391 nets went back into the ECO block, which then had no net
without wires and no antenna violation::

    eco_def: wires of 391 nets written to [...]/eco/5_5_eco_wires.tcl
    eco: wires of 391 nets written back
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The ECO block's final report (``6_finish.rpt`` of variant ``eco``,
extracted, both corners loaded)::

    worst slack max 21.19
    clk period_min = 867.81 fmax = 1152.32
    max slew violation count 0
    max cap violation count 0
    setup violation count 0
    hold violation count 0

So in the flow's view the ECO block clears R20's one sign-off miss (the
two slew pins) and keeps setup. Its GDS was being written and
``make signoff-eco`` (sign-off with the ``[frozen]`` table against the
final block) had not run when this record was written, so the ECO block
has no sign-off result, and ``[files]`` still names the final block
(variant ``base``).

6. ECO route scripts (commit 20dcf39)
-------------------------------------

The ECO's detailed route no longer runs on the routed block. This
OpenROAD's ``detailed_route`` reroutes every regular net that has a
global route, which is every net of a routed block (1.45 million guides
on R15's), so R13's ECO route was a full reroute. With the guides of
unchanged nets cleared, the first pass still walked the whole die
(18.5 GB at 4 threads after 14 min, below 10%, stopped), and so did an
incremental single step (ripup mode 3, 8.4 GB at 4 threads, stopped).

The stage now writes the ECO block as DEF (``eco_route_export.tcl``);
``eco_def.py hold`` turns every routed net that the edits left alone into
a special net whose segments, patches and vias stand as fixed shapes; a
scratch session reads that DEF and routes only the nets without wires
(``eco_route_scratch.tcl``, which fails if the router leaves a
violation); ``eco_def.py wires`` writes their new wires as
``odb::dbWireEncoder`` calls, and ``eco_route.tcl`` applies them to the
ECO block and fails on any net left without wires. The encoder's output
was compared with the DEF it came from and is equal.

On R15's final block (R18's edits, 25 added, 18 resized, 1 moved) the
first scratch route of the 148 nets without wires took 26.6 min at 4
threads, peaked at 13.9 GB, and ended with 3 M2 shorts, each between an
unchanged net and a new cell's pin that the unchanged net's wire covered.
The stage therefore also frees every routed net with a wire or via on M1
or M2 within 72 nm (two M2 pitches) of a changed cell's outline (92 nets
on R15's block; 161,503 held as special nets). The second scratch route,
with those nets freed, was cut off by the machine's shutdown, so the
freed-net rule has not yet been seen to route a block of this size clean.

The whole chain (edits, export, hold, scratch route, write-back, final
report, GDS) was run on ORFS's own ``gcd`` design on asap7, with 40 ps of
hold margin forcing a buffer and a resized input buffer: 3 nets without
wires and 9 freed nets were routed with no violation, and every other
net's wiring in the ECO block's DEF is equal to the final block's. The
router's ``check_drc`` reports the same 5 markers on both blocks.
``make eco`` has not yet run on this block.
