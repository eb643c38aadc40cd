R03 First placement at 0.889 ns
===============================

1. Run
------

The RTL of commit e1d3196 went through ``make place`` (hierarchical synthesis as in R01,
floorplan, scan swap, global placement with 16 chains stitched by location, detailed placement
and ``repair_timing``) at eight threads. The flow SDC is the ``func`` SDC with ``scan_en``
timed at the core clock. Reports come from ``flow/scripts/reports.tcl`` on the placed database
with placement parasitics at the slow corner.

2. Floorplan
------------

The die is 182.4 x 271.4 um (core 178.0 x 267.0 um, a 1.5:1 outline with the long edges east
and west). Utilization after placement is 52.3% (cells, taps and SRAMs over the core). The
band heights were scaled from the plan's 31, 53, 53 and 30 um to the core, and each band's
local utilization, read by ``flow/scripts/band_utilization.tcl``, is listed below.

============  ==============  ===========  ============================================
Band          Rows (um)       Utilization  Largest units in it (um2)
============  ==============  ===========  ============================================
front end     219.6 - 269.2   45.6%        footprint 2,505, sequencer 979, pixel port 403
lane 0        134.9 - 219.6   58.1%        footprint 4,017, lane 0 staging 1,371
lane 1        50.1 - 134.9    58.2%        lane 0 convert 3,122, lane 1 convert 1,716
pass-through  2.2 - 50.1      38.7%        lane 1 convert 1,988, lane 1 filter 713
============  ==============  ===========  ============================================

Finding R9 (lane bands over-full) does not appear: no band exceeds 59%. The footprint, at
6,500 um2 the largest unit, spreads from the front-end band into lane 0, and lane 1's
conversion spills into the pass-through band, as the plan allows.

3. Timing and congestion
------------------------

Setup at SS in ``func`` after repair, from the placed database:

    worst slack max -4.2
    tns max -38.5

Before repair the worst slack was -155.5 ps on 474 endpoints, in stage 1 to 2 of the
footprint pipes (``s1`` to ``s2``, the FP32 magnitude compare and ``log8``), the footprint's
LOD clamp stage (``cap_log`` to ``s4``) and the sequencer's stepping loop. Repair resized 760
cells and inserted 27 buffers. The crossing paths into the pending set meet their 889 ps
bound by 665 ps.

Global routing of the placed database shows no overflow. Usage is 33.9% on M2, 34.6% on M3,
16.3% on M4 and under 7% on M5 to M7.

4. Open points
--------------

``report_check_types -max_slew`` lists 1,507 pins over the 320 ps limit, the worst at 3.6 ns
on data pins of the lane 1 sequencer. Those nets are left unbuffered by ``repair_design`` and
must be cleared before the clock tree. Hold was repaired only on the three endpoints that
placement showed, since clock skew is not known yet.

5. Result
---------

Placed WNS at SS with scan flops, clock gates, 5% OCV and 25 ps of uncertainty is -4.2 ps,
inside the 44 ps (5% of the period) that finding R10 allows at this stage. ``signoff run
--early`` on this database passed every check it runs (SIGNOFF PARTIAL), and
``scripts/check_floorplan.py`` passed with 16 of 16 chains complete.
