R12 Detailed-route memory
=========================

1. Run
------

R10's detailed route peaked at 47.7 GB on 12 threads, on a 48 GB machine,
and finished only because swap had been added. R12 looked for the setting
that drives that peak, with the router alone on R10's globally routed block
(``5_1_grt.odb`` of commit bbe41d5) in short trials, then ran the route
stage of commit f7baa03 on the same database. Memory is the router's own
count (``DRT-0267``, progress lines) and its resident set read from
``/proc`` every 10 to 15 s. Swap was on (24 GB) throughout, because other
jobs shared the machine.

2. Trials
---------

Each trial ran ``detailed_route`` on R10's ``5_1_grt.odb`` and was stopped
a third of the way into its first pass. The first pass runs its workers in
four batches (ending at 30%, 60%, 80% and 100%), and memory climbs inside a
batch and falls only where the allocator returns what the batch freed.

===========================  =======  =========  =========  ==================
Trial                        Threads  10% (GB)   20% (GB)   Peak, first batch
===========================  =======  =========  =========  ==================
R10, glibc                   12       18.1       30.4       held, 47.7 overall
glibc                        6        15.8       28.0       held
glibc, MALLOC_ARENA_MAX=2    8        (pin access took twice as long, stopped)
jemalloc                     8        15.3       27.1       32.0, then 4.1
jemalloc, no decay delay     8        15.3       26.3       (stopped at 20%)
R12 route stage, jemalloc    12       17.0       28.9       33.7, then 12.2
===========================  =======  =========  =========  ==================

Halving the threads saved about 2 GB, so the peak follows the batch, which
holds every worker it has finished until it ends, not the thread count.
With glibc the freed batches stayed resident. jemalloc hands them back, so
the peak is one batch. Returning freed pages at once
(``MALLOC_CONF=dirty_decay_ms:0,muzzy_decay_ms:0``) changed little.

3. Route stage
--------------

Commit f7baa03 runs the detailed route under jemalloc
(``ROUTE_MALLOC``, Debian package libjemalloc2) on a pinned
``ROUTE_THREADS`` = 12, and leaves global routing as it was. R12 ran that
stage on R10's ``5_1_grt.odb`` from 12:27 UTC. Its first pass ended as
R10's did::

    [INFO DRT-0199]   Number of violations = 33802.
    [INFO DRT-0267] cpu time = 06:07:17, elapsed time = 00:35:47, memory = 3410.12 (MB), peak = 41269.49 (MB)

The four batches peaked at 33.7, 36.8, 40.8 and 41.3 GB. The second pass
then reached 24,468 violations at 30%, as R10's did, and the resident peak
rose to 43.0 GB, with 1.4 GB of the router in swap while other jobs ran.
The run was stopped at 13:28, in the second pass, because its routes were
following R10's exactly and the block would have been R10's.

====================  =====================  =========================
Figure                R10 (glibc, 12)        R12 (jemalloc, 12)
====================  =====================  =========================
first pass            36 min 35 s            35 min 47 s
violations, pass 0    33,802                 33,802
peak                  47.7 GB                43.0 GB (stopped in pass 1)
====================  =====================  =========================

4. Not reached
--------------

The peak stays above the 40 GB that a 48 GB machine without swap needs.
jemalloc took 4.7 GB off it, and no thread count does much more, since a
batch holds its workers whatever the thread count. The router offers no
setting for its batch size. The whole route at 12 threads was not run to
its end under jemalloc, so its last passes' peak is not measured here.
Until the peak is under 40 GB, ``make signoff`` needs about 44 GB free for
the route stage, and other jobs must stay off the machine meanwhile.
