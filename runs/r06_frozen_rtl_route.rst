R06 Frozen RTL through global routing
=====================================

1. Run
------

The frozen RTL of commit 3d4028c went through ``make eco`` in an empty build
folder: synthesis, floorplan and placement on 6 threads with the flow of
commit 3d4028c, and the tree and global routing with the clock scripts of
commit 2cc73b6 (each SRAM on a BUFx12 of its own), which landed before the
run reached them. Detailed routing was restarted on 12 threads once R05's
router had stopped, so that the two routers never ran side by side.

2. Cause and fix
----------------

R05's one unrepairable path, the block-wide busy OR into the active set's
gate enable, starts from a register now, and the drain check waits one cycle
more for it (settle counts to 4). The bench, coverage (100% of lines and
branches) and mutants (30 of 30 and 20 of 20) pass on this RTL.

After the tree, one port register (``u_pass_through/pt_out_valid``) was
67.8 ps off the mean arrival and moved to a leaf of its own gate family, 0.6
ps off. The clock report on the globally routed database found two registers
that the tree builder had hung on a level-2 net of the tree, with 303 ps and
121 ps of clock slew at TT against the 60 ps limit. The flow now moves such
registers to the nearest leaf after the tree and again in the ECO (commit
68782b1). Tried on this run's globally routed database, the fix moved both
registers to leaves 28 um away.

3. Results
----------

The figures below are the flow's own, at SS for setup and FF for hold, with
estimated parasitics.

=================================  =============  =============  =============
Figure                             placement      tree           global route
=================================  =============  =============  =============
setup WNS (ps)                     +0.2           -31.2          -20.9
failing setup endpoints            0              5              7
setup TNS (ps)                     0              -64            -86
hold WNS (ps)                      +0.1           +7.4           +10.0
hold buffers added                 1,671          8,457          710
=================================  =============  =============  =============

Synthesis gave 144,387 cells (21,470 um2 with the SRAMs), and 52%
utilization gave the die of 175.293 x 260.780 um that was frozen with the
RTL. The 170 clock gates of the RTL became 1,197 clones of at most 20 flops.
Global routing had no overflow (21% of the resources used), 1.04 m of wire
and no antenna violation. The remaining setup misses are footprint
``out_pixel`` endpoints between -20.9 and -2 ps.

The placement (``runs/layout_placed.png``, from ``make flow-reports``) put
the bands' local utilization at 48.0% (front end), 59.5% (lane 0), 57.3%
(lane 1) and 38.2% (pass-through).

The clock report (``make clock-report``) on the globally routed database
gives the figures below, in ps.

==========================  ======  ======  ======
Figure                      SS      TT      FF
==========================  ======  ======  ======
mean register arrival       549.4   384.8   291.4
footprint skew              64.9    57.4    54.6
port registers off mean     31.7    32.0    31.2
clock gate pins, mean       457.3   320.5   243.1
SRAM clock pins, mean       597.8   422.3   322.3
==========================  ======  ======  ======

The limit for port registers is 44.5 ps at every corner.

The own checks ran on the globally routed database. The scan shift
simulation (``scripts/scan_shift.py``) passed on all 16 chains: 13 of 1,426
flops, 2 of 1,427 and the ring chain of 399, with no mismatch. The load power
script (``scripts/load_power.py``), with parasitics estimated from placement
at TT, gave the standard-cell power below.

==============  =========  ==============
Load            Cells mW   Share of full
==============  =========  ==============
idle            7.04       13.4% (<= 15%)
partial load    19.89      37.9% (<= 40%)
full load       52.43
==============  =========  ==============

Clock power is 6.16 mW of the idle figure, so routed clock wires will move
the idle ratio most. The netlist of the same database has 2.2% SLVT cells
(limit 28%) and 97.6% of its flops behind a clock gate (limit 90%), by
``scripts/netlist_shares.py``.

Sign-off's logic checks ran with ``--only`` on the globally routed netlist,
which detailed routing does not change. Its own lines follow.

::

    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 76 s
    PASS  crossings    7 of 7 items passed, 122 s
    OPEN  rtl          5 of 6 items passed, 434 s
            fail registers: 78 of 22323 registers' next states differ from the RTL
    PASS  gatesim      24 of 24 items passed, 336 s

The ``rtl`` item is open in ``signoff/pending``: the 78 registers sit beside
sign-extension flops that synthesis merged, which the check's pairing by
name does not follow, and every output is proved equal.

4. Not done
-----------

Detailed routing's first pass took 30 minutes and left 38,737 violations,
with the router holding up to 45 GB on 12 threads (swap was added to the
machine for it). The second pass had brought them to 20,796 at 70% after 33
minutes when the run was stopped, because routing, the final report and the
GDS could not finish in the time left, and the memory was needed for a
clean-clone CI run and the own checks. The GDS, the ECO stage and the whole
sign-off run therefore did not run on this netlist. The router restarts from
the saved global route (``5_1_grt.odb``).
