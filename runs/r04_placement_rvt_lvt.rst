R04 Placement after the path cuts, RVT and LVT synthesis
========================================================

1. Run
------

The RTL of commit 452c56b (footprint in twelve stages, sequencer queue without a read mux,
local copies of the configuration) went through ``make place`` with the flow of commit
251d97c: hierarchical synthesis on RVT and LVT only, optimization across the kept module
boundaries (``SYNTH_OPT_HIER``), the floorplan, scan swap, 16 chains and timing repair of R03.
Reports come from ``make flow-reports``.

2. Cause and fix
----------------

R03 met timing only with ABC free to map 41% of the cells to SLVT, against the specification's
28%. Mapping to RVT alone missed placed timing by 183 ps, and RVT with LVT by 65 ps, both on the
R03 RTL (``-345`` ps before repair). The footprint and sequencer stages listed in R03 were
therefore cut in the RTL: the magnitude compare, ``log8``, the probe count, the LOD clamps and
the start position each got a stage of their own, and the sequencer's stepping adders now start
from flops. Keeping modules had also left inputs tied off by a parent as tie cells inside the
child (one NAND2 held 249 loads at a constant, the source of R03's 1,507 slew violations).
``SYNTH_OPT_HIER`` removes them.

3. Results
----------

The table compares the two placements.

=================================  ============  ============
Figure                             R03           R04
=================================  ============  ============
synthesized cells                  158,968       144,579
flops                              19,659        21,796
SLVT share at synthesis            41.3%         0%
SLVT share placed                  not read      0.9%
gated flops                        98.1%         97.7%
die (um)                           182.4x271.4   175.3x260.8
utilization placed                 52.3%         52.0%
WNS before repair (ps)             -155.5        -210.1
WNS after repair (ps)              -4.2          -3.8
TNS after repair (ps)              -38.5         -10.4
max slew violations                1,507         0
global route overflow              0             0
=================================  ============  ============

The remaining misses are nine footprint endpoints between -3.8 and -0.1 ps (``s1``,
``out_pixel``, ``s4``), well inside the 44 ps that finding R10 allows before the clock tree.

Each band's local utilization is listed below.

============  ==============  ===========  ============================================
Band          Rows (um)       Utilization  Largest units in it (um2)
============  ==============  ===========  ============================================
front end     211.0 - 258.7   47.6%        footprint 2,513, sequencer 853, pixel port 362
lane 0        129.6 - 211.0   59.0%        footprint 4,182, lane 0 staging 1,370
lane 1        48.2 - 129.6    56.6%        lane 0 convert 2,640, lane 1 staging 1,373
pass-through  2.2 - 48.2      36.2%        lane 1 convert 1,825, lane 1 filter 535
============  ==============  ===========  ============================================

Global routing uses 34.4% of M2, 34.5% of M3, 16.6% of M4 and under 6% of M5 to M7, with no
overflow.

``signoff run --early`` on the placed database passed lock, placement, constrained,
exceptions and sdc (SIGNOFF PARTIAL). ``scripts/check_floorplan.py`` passed: utilization 52.0%,
16 of 16 chains with all 21,788 flops on them.

4. Not checked
--------------

Hold was repaired only where placement showed it, since the clock tree does not exist yet.
Clock tree, routing and the whole sign-off run were not attempted in this run.
