R22 and R23 Route on 14 threads, the slow hold buffer, and a route schedule
===========================================================================

1. Runs
-------

R22 was a whole ``make signoff NUM_CORES=12 BLOCK_RUN=R22`` from a clean
clone of commit c09c97f, with an empty ``build/`` and ``HOME`` and no
swap, started on 2026-12-25 at 08:52:28 UTC. It differs from R20 in two
things: ``grt_post.tcl`` repairs slew once more after its hold repair
(commit 43a8295), and the detailed route runs on 14 threads instead of 12
(``ROUTE_THREADS``, commit c09c97f). It was stopped at 12:07, at the start
of its second detailed-route pass, because the route was running far
slower than R20's (section 4) and could not have reached sign-off before
the work had to land. Its stage logs were kept.

Two runs of ``.ci/run`` shared the machine with R22 from 08:54 to 09:59
(section 2 of the README gives their result), so R22's stages from
synthesis to the clock tree ran slower than they would alone; the global
route (10:03 to 10:49) ran alone.

R23 is a study on R22's global route (``5_1_grt.odb``): the detailed route
with an explicit pass schedule (section 6), started at 12:07:30 on 14
threads under jemalloc, in a work folder of its own.

The route's memory was read from ``/proc`` every 20 s (``VmRSS`` of the
largest OpenROAD process) and from the router's own ``DRT-0267`` lines.

2. Through the global route
---------------------------

Stage times from the stage logs' own ``Elapsed time`` lines, with R20's
(run alone) beside them:

==============================  =========  ===========  =========
Stage                           R22        Peak memory  R20
==============================  =========  ===========  =========
``1_2_yosys``                   7 min 23   0.6 GB       5 min 54
``2_1_floorplan``               3 min 51   1.5 GB       2 min 51
``3_3_place_gp``                14 min 36  2.7 GB       10 min 05
``3_4_place_resized``           5 min 51   1.8 GB       4 min 53
``3_5_place_dp``                5 min 56   2.0 GB       4 min 28
``3_6_place_repair_timing``     6 min 26   2.0 GB       4 min 29
``4_1_cts``                     22 min 04  3.6 GB       12 min 27
``5_1_grt``                     46 min 14  5.4 GB       31 min 10
==============================  =========  ===========  =========

The global-route stage gave the same repairs and slack as R20's::

    grt_pre: repair margins setup 20 ps, hold 10 ps
    [INFO RSZ-0038] Inserted 35 buffers in 25 nets.
    [INFO RSZ-0040] Inserted 151 buffers.
    [INFO RSZ-0032] Inserted 86 hold buffers.
    [INFO RSZ-0032] Inserted 52 hold buffers.
    worst slack max 20.09
    worst slack min 8.45

Its longest steps were the router's pin access (575 s) and the stock
timing repair (911 s). The new slew repair after the last hold repair
found nothing to repair: its table ends with ``final | +0.0% | 0 | 0 |
0 | 0``, in 61 s.

3. The slow hold buffer
-----------------------

R20's one sign-off miss was an ``HB4xp67`` hold buffer of that last hold
repair, ``u_sequencer/g_lane[1].u_lane/hold18171``, which drove
``_2956_/A`` at 326.5 ps against 320 ps at SS. On R22's global-route block
(``5_1_grt.odb``), read at SS in a session of its own with the placement's
parasitic estimate (``estimate_parasitics -placement``)::

    u_sequencer/g_lane[1].u_lane/net18153
     Wire capacitance: 10.329
     Driver pins
     u_sequencer/g_lane[1].u_lane/hold18171/Y output (HB4xp67_ASAP7_75t_R) (136, 127)
     Load pins
     u_sequencer/g_lane[1].u_lane/_2956_/A input (INVx1_ASAP7_75t_R) 0.418-0.579 (133, 70)
    u_sequencer/g_lane[1].u_lane/hold18171/Y ^ 255.6:259.1 v 194.8:197.0

The buffer stands 57 um from its one load. Over all driver pins of that
block, with the same estimate (slew in ps)::

    probe: counts 256 2 240 4 224 14 208 40
    probe: 259.148499 {u_sequencer/g_lane[1].u_lane/hold18171/Y} HB4xp67_ASAP7_75t_R
    probe: 258.325958 {u_sequencer/g_lane[1].u_lane/hold18156/Y} HB4xp67_ASAP7_75t_R

The two worst are both HB4xp67 hold buffers. The repair right after the
hold repair works against the global route's estimate with the stage's
margin of 20% (256 ps) and found no violation there, so that estimate read
the buffer under 256 ps, while R20's extraction of the same global route
gave 326.5 ps, at least 1.27 times as much. ``grt_post.tcl`` now makes that
last repair with a margin of 35% (``GRT_POST_SLEW_MARGIN``, 208 ps), which
covers up to 1.54 times the estimate (commit 70f69f3). No run has used it
yet.

4. Detailed route, first pass
-----------------------------

R22's route started at 10:50 on 14 threads, on the same grid as R20's
(``route_gcells: 154 x 229 gcells of 1140 x 1140 dbu``). Pin access took
7 min 22 s. The first pass, from the router's log::

    [INFO DRT-0199]   Number of violations = 35752.
    [INFO DRT-0267] cpu time = 13:33:58, elapsed time = 01:07:29, memory = 4249.22 (MB), peak = 24055.57 (MB)

It left the same 35,752 violations as R20's first pass, but took 67 min
29 s against R20's 40 min 22 s on 12 threads, at 1206% CPU. The largest
resident size was 24.5 GB (``/proc`` at 12:03:41), against 23.4 GiB in
R20's first four passes. So two more threads did not raise the peak, and
on this machine, on this day, they did not shorten the pass either; R23's
first pass on the same input ran faster (section 6), so part of the time
is the machine's own load, which was not measured.

5. The router's schedule
------------------------

OpenROAD's detailed router takes its passes from a fixed schedule of
``size offset mazeEndIter drcCost markerCost fixedShapeCost markerDecay
ripupMode followGuide``. The values were read with gdb, with a breakpoint
on the router's iteration functions, while it routed ORFS's own ``gcd``
design on asap7 (1 thread, a scratch folder outside the repository)::

    OPT size=7 offset=0 maze=3 drc=8 marker=0 fixed=8 decay=0.950000 ripup=1/1 guide=1/0
    [INFO DRT-0199]   Number of violations = 63.
    OPT size=7 offset=-2 maze=3 drc=8 marker=8 fixed=8 decay=0.950000 ripup=1/1 guide=1/0
    [INFO DRT-0199]   Number of violations = 9.
    OPT size=7 offset=-5 maze=3 drc=8 marker=8 fixed=8 decay=0.950000 ripup=1/1 guide=1/0
    [INFO DRT-0199]   Number of violations = 8.
    GUIDES size=7 offset=0 maze=8 drc=8 marker=32 fixed=16 decay=0.950000 ripup=0/0 guide=0/0
    [INFO DRT-0199]   Number of violations = 0.

The first three passes rip up every net of every window (``ripupMode``
1); later passes rip up only the nets of violations (0), with a higher
marker cost and longer maze search. ``detailed_route -single_step_dr``
followed by one ``drt::step_dr`` a pass runs a schedule of one's own.
``flow/scripts/route_schedule.tcl`` does that, and with the stock entries
it gave the stock counts on ``gcd`` (63 after the first pass, 9 after the
second), then 0 after one pass on violations in place of the stock third
pass::

    route_schedule: pass 0 violations 63 end 11:53:28
    route_schedule: pass 1 violations 9 end 11:53:59
    route_schedule: pass 2 violations 0 end 11:54:07
    [INFO ANT-0002] Found 0 net violations.

In R20 the stock third pass (every window ripped up again, offset -5)
took 46 min and went from 4,046 to 3,212 violations, and the first pass on
violations then went to 77 in 41 min. On this block most of the time is in
those full passes.

6. R23: route with a shorter schedule
-------------------------------------

R23 ran ``route_schedule.tcl``, in a form without the check of each
entry's length and the failure on violations left that commit 448a61d's
script adds, on R22's global route, through the same ``route_gcells.tcl``
grid, with the schedule that ``make route-study`` now gives by default:
the stock first pass, then passes on violations only, in windows that
shrink from 7 to 3 gcells as the costs double::

    {7 0 3 8 0 8 0.95 1 1} {7 -2 8 8 32 16 0.95 0 0} {7 -5 8 8 32 16 0.95 0 0}
    {5 -1 8 16 64 32 0.95 0 0} {5 -3 8 16 64 32 0.95 0 0} {4 -2 8 32 128 64 0.95 0 0}
    {4 0 8 32 128 64 0.95 0 0} {7 -1 16 32 128 64 0.95 0 0} {7 -4 16 64 256 128 0.95 0 0}
    {3 -1 16 64 256 128 0.95 0 0}

R23's first pass started at 12:15:26, after 6 min 57 s of pin access; the
route ended with no violation after four passes, and the database was
written at 14:27:29. Each pass, from the script's and the router's lines:

======  ==============================  ==========  ===========  =============
Pass    Entry                           Violations  Elapsed      Router's peak
                                        after it                 so far (MB)
======  ==============================  ==========  ===========  =============
0       ``7 0 3 8 0 8 0.95 1 1``        35,752      57 min 59    23,495
1       ``7 -2 8 8 32 16 0.95 0 0``     255         58 min 56    24,262
2       ``7 -5 8 8 32 16 0.95 0 0``     7           12 min 13    24,262
3       ``5 -1 8 16 64 32 0.95 0 0``    0           2 min 30     24,262
======  ==============================  ==========  ===========  =============

::

    route_schedule: pass 1 violations 255 end 14:12:21
    route_schedule: pass 2 violations 7 end 14:24:35
    route_schedule: pass 3 violations 0 end 14:27:06
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The first pass equals the stock one (35,752 violations, as in R20 and
R22). A pass on violations only, right after it, left 255 where the stock
second pass, which rips up every window again, left 4,046 in R20; the
stock router needed four passes and about 3 h on R20's machine to reach
77. From the first pass to the last, R23's route took 2 h 11 min 40 s on
this machine, and the largest resident size was 24.8 GB (``/proc`` at
13:27:33, in the second pass), against R20's 33.1 GB and 3 h 30 min. The
route has not been taken through the final stage, extraction or sign-off,
so its timing and sign-off's DRC on it are not known. The flow's route
stage now runs this schedule (``ROUTE_STEPS`` = 1, from the commit that adds this record);
that path through ORFS's route target has not run yet.
