R05 Clock tree and the first route
==================================

1. Run
------

The RTL of commit 878bc15 (the commit crossing of the second review) went
through ``make place`` and then ``make cts route final`` with the flow of
commits 7773557 to 7195c07, on 6 and then 12 threads. It is the first run
past placement. An exploratory run on R04's placement (flow commit 878bc15)
came first and decided the clock tree described here.

2. Cause and fix
----------------

On R04's placement the stock tree gave the clock gates a subtree each, so the
flops behind a gate sat 240 ps below its clock pin. The latency balancer then
delayed the free-running flops by five BUFx12, and every path into a gate's
enable lost that difference: WNS -231 ps and 346 failing endpoints after the
tree, where placement had left -3.8 ps. Cloning each gate beside its flops
(at most 20 each) took the gate's subtree away, and the first tree on clones
put the gates 97 ps ahead of the flops, the clone's own delay. Placement was
therefore given that latency (-100 ps on every gate's clock pin) so that it
repairs the enable paths against it.

The tree then missed setup by 78 ps on one path only: the block-wide OR of
the units' busy flags into the enable of the active configuration's gate. The
repair could not shorten it after the tree (-75.7 ps after 1,600 iterations)
or after global routing (-66.6 ps). The OR is registered in commit 3d4028c,
which R06 runs.

The SRAM clock pins, hung directly on the nearest register leaf, slowed that
leaf's edges to 180 to 208 ps at TT (limit 60 ps) because of their long pin
wires. Each SRAM now gets a BUFx12 of its own.

Detailed routing ran out of memory. At 70% of the first pass the router held
43.9 GB on 12 threads, beside the next run's global routing, and the kernel
stopped it. Swap of 24 GB was added to the machine for R06, and the README
gives the router's memory need.

3. Results
----------

The figures below are the flow's own, at SS for setup and FF for hold, with
estimated parasitics.

=================================  =============  =============  =============
Figure                             placement      tree           global route
=================================  =============  =============  =============
setup WNS (ps)                     +0.2           -78.2          -66.6
failing setup endpoints            0              28             31
setup TNS (ps)                     0              -909           -899
hold WNS (ps)                      +0.1           +9.1           +10.0
hold buffers added                 1,591          10,114         715
=================================  =============  =============  =============

Synthesis gave 144,376 cells, and the die was 175.355 x 260.873 um at 52%.
Global routing had no overflow on any layer (21% of the resources used, M2
and M3 at 38%), 1.04 m of wire and no antenna violation.

4. Not done
-----------

Detailed routing, the GDS and sign-off did not run on this netlist.
