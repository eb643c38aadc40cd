R16 Detailed-route window size
==============================

1. Run
------

R12 showed that the detailed router's peak follows its batches, not its
threads, because a batch holds every window (worker) it has routed until
the batch ends. R16 tried larger windows on R10's global route
(``5_1_grt.odb`` of commit bbe41d5), with jemalloc on 8 threads as in R12's
trials, on 2026-12-24 between 17:34 and 19:20 UTC. Memory is the
process's resident size read from ``/proc`` every 10 s and the router's own
``DRT-0267`` lines. Swap was off.

Two trials gave the first pass windows of twice the width:

* the first pass alone, started through ``detailed_route -single_step_dr``
  and ``drt::detailed_route_step_drt`` with 14 gcells per window instead of
  7 (offset 0, 3 maze iterations, ripup of all nets);
* the stock strategy on a gcell grid widened from 0.57 to 1.14 um before
  the router reads it (``flow/scripts/route_gcells.tcl`` with
  ``ROUTE_GCELL_SCALE`` = 2), run with ``-droute_end_iter 1``.

The second trial was stopped at 90% of its first pass, when the whole run
R15 began its own route and the machine had 6 GB left.

2. Results
----------

The table sets the first pass of each trial against R12's trial with the
stock windows on the same database and thread count.

=============================  ==========  ===========  ===========
First pass, 8 threads          R12 stock   14 gcells    1.14 um grid
=============================  ==========  ===========  ===========
resident at 10%                15.3 GB     10.3 GB      10.0 GB
resident at 20%                27.1 GB     15.5 GB      15.4 GB
peak of the first batch        32.0 GB     17.8 GB      17.7 GB
peak of the pass               not run     21.4 GB      20.4 GB (1)
violations at 80%              not read    10,523       13,215
violations after the pass      33,802 (2)  22,152       not reached
elapsed                        not run     41 min 45 s  not reached
=============================  ==========  ===========  ===========

(1) up to 90% of the pass. (2) R10's own first pass on 12 threads.

The router's own line at the end of the 14-gcell pass::

    [INFO DRT-0199]   Number of violations = 22152.
    [INFO DRT-0267] cpu time = 05:12:42, elapsed time = 00:41:45, memory = 4014.12 (MB), peak = 21363.45 (MB)

Windows of twice the width roughly halve the peak, which fits a fixed
margin around every window that makes up most of a 4 um window, and the
first pass leaves fewer violations. The widened grid gives the same memory
through the stock strategy, so the flow can use it without a strategy of
its own.

3. Setting
----------

``flow/config.mk`` now runs ``route_gcells.tcl`` ahead of the detailed
route (``PRE_DETAIL_ROUTE_TCL``). It leaves ``ROUTE_GCELL_SCALE`` at 1, which
changes nothing, because no whole route has yet run at 2: later passes,
the time to converge and the routed block's timing at 2 are not measured.
Run R15 routed with the stock grid.
