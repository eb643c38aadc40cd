=============================
yuv_sampler Integration Notes
=============================

1 Block
=======

``yuv_sampler`` sits between the shader core (west edge) and the L1 (east
edge) of a texture unit, and one instance is placed per texture unit. The
configuration ring enters on the north edge and leaves on the south edge. The
L1's load-return bus to the shader crosses the block through the
pass-through. Port formats and rules are given in the interface document.

The block is a hard macro of 175.293 x 260.780 um with eight
``fakeregfile_128x64`` SRAMs. It runs ``clk`` at 0.889 ns and ``ring_clk``
at 4.0 ns, and its signals route on M2 to M7. M8 and M9 carry only the
supply grid. The views under ``views/`` are those of R25's ECO block
(``R24+ECO`` at commit 441bc76: R24's final block from commit bd24e6f with
the ECO of commit 441bc76), which a whole sign-off run judged at commit
d4df2d0 (``runs/r25_signoff.rst``). The static drop (section 4) and the
power table (section 5) are from that run. The pins (section 2), clock
insertion delays (section 3.1), scan chains (section 9) and model margins
(section 10) are from the own checks of ``make signoff-checks`` on R24's
ECO block (commit bb4efc0's ECO on the same final block, which differs
from R25's by one hold buffer and the route of the changed nets) at commit
8657e27 (``runs/r24_make_signoff.rst``, section 8). Figures marked R10 are
from run R10 (commit bbe41d5, ``runs/r10_make_signoff.rst`` and
``runs/r10_views.rst``). No block is signed off yet (section 12).

2 Pins
======

Every signal pin is a 0.24 um stub on the die edge, one track wide, and
neighbouring pins on one layer stand two tracks apart. The east and west
edges use M4 and M6, the north and south edges M5 and M7. The pin groups
of R24+ECO's LEF (read by ``scripts/check_views.py``; R25's differs only in its first line, and both equal R10's,
since the pins are frozen) are listed below, with their position along the edge measured from its
south or west end.

======  ===========================  =====  ==============  ===============
Edge    Ports                        Pins   Layers          Position (um)
======  ===========================  =====  ==============  ===============
west    ``pix_req_*``                514    M4 294, M6 220  220.5 to 248.7
west    ``res_*``                    162    M4 93, M6 69    125.1 to 133.9
west    ``pt_out_*``                 521    M4 297, M6 224  10.9 to 39.4
east    ``tex_req_*``                194    M4 111, M6 83   215.2 to 254.0
east    ``tex_rtn_*``                261    M4 148, M6 113  117.9 to 141.1
east    ``pt_in_*``                  521    M4 298, M6 223  2.2 to 59.3
north   ``clk``, ``rst_n``,          70     M5 42, M7 28    7.5 to 167.8
        ``ring_clk``,
        ``ring_rst_n``,
        ``scan_en``, ``ring_in_*``,
        ``scan_in``
south   ``ring_out_*``,              65     M5 34, M7 31    7.4 to 167.8
        ``scan_out``
======  ===========================  =====  ==============  ===============

The clocks, resets, ``scan_en`` and ``ring_in_*`` lie together at
86.2 to 89.1 um on the north edge, and ``ring_out_*`` at 84.9 to 90.4 um on
the south edge. Chain k's ``scan_in[k]`` and ``scan_out[k]`` stand above and
below its own column, and the 16 columns divide the core width evenly.
The LEF blocks M1 to M9 over the whole outline, so the parent routes no
signal across the block.

3 Clocks and port timing
========================

3.1 Clock insertion delay
-------------------------

Neighbours that exchange data with the block should be balanced to the
block's mean register arrival. The insertion delays of all registers, and
of the port registers (those whose data reach or leave a pin) by edge, are
listed below in ps, from
the project's clock report (``make clock-report``, run by ``make
signoff-checks`` on R24+ECO with its extracted parasitics). Each figure is
midway between the early and late arrival, so the constraints' on-chip
variation derates cancel, and it is measured with the constraints' BUFx2
driving the clock pin.

====================  =========  ======================  ======================  ======================
Clock, edge           Registers  SS mean (range)         TT mean (range)         FF mean (range)
====================  =========  ======================  ======================  ======================
``clk``, all          21,392     515.5 (474.9 - 548.6)   365.2 (334.1 - 387.1)   279.9 (245.3 - 298.2)
``clk``, west         1,106      516.4 (493.0 - 537.1)   367.1 (350.1 - 379.3)   282.4 (261.6 - 293.3)
``clk``, east         903        516.5 (488.3 - 537.9)   367.0 (344.1 - 381.4)   282.1 (255.7 - 292.3)
``clk``, north        15         517.1 (484.4 - 532.3)   367.4 (344.4 - 378.0)   282.6 (264.8 - 291.6)
``clk``, south        15         512.2 (499.3 - 540.5)   366.1 (352.9 - 385.8)   283.0 (270.0 - 297.8)
``ring_clk``, all     399        332.5 (318.9 - 356.4)   232.4 (220.5 - 253.2)   175.9 (165.5 - 194.3)
``ring_clk``, north   49         342.5 (333.1 - 344.2)   243.5 (227.9 - 245.2)   186.8 (167.6 - 188.6)
``ring_clk``, south   49         343.8 (332.0 - 356.4)   242.0 (228.0 - 253.2)   184.4 (167.7 - 194.3)
====================  =========  ======================  ======================  ======================

No ``clk`` port register lies more than 31.1 ps (SS), 21.1 ps (TT) or
24.2 ps (FF) from the mean, against a limit of 5% of the period (44.45 ps).
R10's Liberty models gave the insertion delay from an ideal edge at the pin
instead: 362.5 to 484.9 ps (rise) for ``clk`` at SS and 201.0 to 296.3 ps
at FF, and 262.5 to 311.1 ps and 152.6 to 187.6 ps for ``ring_clk``.

3.2 Port budgets
----------------

Each interface leaves the time listed below to the neighbour, counted from
the clock edge at the block's mean register arrival. An input may change
from that edge on (minimum delay 0), and the block's outputs are timed into
a 5 fF load with a BUFx2 driving every input. The budgets are those of
``signoff/yuv_sampler.limits.toml``, except the scan ports in ``func``,
which are the configuration's own entry.

==================  ======  ============  ==========  ===========  ===========
Ports               Edge    Clock         Mode        Input (ns)   Output (ns)
==================  ======  ============  ==========  ===========  ===========
``pix_req_*``       west    ``clk``       ``func``    0.360        0.360
``res_*``           west    ``clk``       ``func``    0.360        0.360
``tex_req_*``       east    ``clk``       ``func``    0.400        0.400
``tex_rtn_*``       east    ``clk``       ``func``    0.440        0.440
``pt_*``            both    ``clk``       ``func``    0.400        0.400
``ring_in_*``       north   ``ring_clk``  ``func``    1.6
``ring_out_*``      south   ``ring_clk``  ``func``                 1.6
``scan_*``          both    own chain     ``func``    0.3          0.3
every port                                ``shift``   3.0          3.0
==================  ======  ============  ==========  ===========  ===========

At R10's sign-off the block met these budgets with +4.6 ps of setup slack
at SS and +1.7 ps of hold slack at FF. R25's ECO block passed setup and
hold in both modes at every corner at sign-off (+10.95 ps at SS, +6.16 ps
at FF), and the ECO raised the pass-through inputs' hold at FF to +7.42 ps
in its view. The hold figure belongs to
``pt_in_data[417]`` into the pass-through's first stage, so the L1 side
must hold ``pt_in_*`` until the clock edge at the block's mean arrival, as
the 0 ns minimum requires.

3.3 Pass-through
----------------

The pass-through delays ``pt_in_valid``, ``pt_in_tag[7:0]`` and
``pt_in_data[511:0]`` by exactly two ``clk`` cycles, through two register
stages of 521 flops, and both neighbours count on this latency. Stage 1
stands at the east end of the pass-through band and stage 2 at the west
end. There is no flow control, and a beat can pass every cycle. The stages
have no reset, so ``pt_out_valid`` is unknown after power-up until two
cycles after ``pt_in_valid`` is driven. The tag and data outputs hold the
last valid beat while ``pt_out_valid`` is 0.

4 Power grid and static drop
============================

The block's grid has M1 and M2 rails along the rows, M5 straps at a
10.8 um pitch, and M6 to M9 straps at 10.8 um over the whole core. Each
SRAM has its own M6 and M7 straps, joined to the core grid's M7 and M8.
M8 runs horizontally and M9 vertically, both 1.6 um wide. The supply pins
are the M9 straps themselves, which are listed below.

=====  ======  ==================  ==========  =================
Pin    Straps  Centres x (um)      Pitch (um)  Extent y (um)
=====  ======  ==================  ==========  =================
VDD    15      16.56 to 167.76     10.8        2.151 to 258.399
VSS    15      12.96 to 164.16     10.8        2.151 to 258.399
=====  ======  ==================  ==========  =================

The straps stop 2.15 um short of the south die edge and 2.38 um short of
the north edge, so the parent cannot join them by abutment. It must feed
them from above, along their length.

In a hierarchy the static drops of the levels add, so the parent's grid may
use only what the chip's limit leaves after the block's share. The sign-off
``ir`` check on R25's ECO block found the drops listed below, with an ideal
supply on each of the 15 pin straps of a net. The power is that of the
sign-off ``power`` check at TT in ``func`` on the full-load workload, with
each SRAM at its Liberty power plus 3 mW: 127.3 mW in all, 73.6 mW of it
the SRAMs' estimate. The supply is 0.70 V.

=====  ==========  ==========  ===============================  ======
Rail   Worst       Average     Worst at (x, y in um)            Limit
=====  ==========  ==========  ===============================  ======
VDD    14.3 mV,    2.75 mV     a filler cell's rail             3%
       2.04%                   (120.798, 51.57)
VSS    14.9 mV,    2.86 mV     ``sram_clkbuf_5``                3%
       2.12%                   (120.906, 51.30)
=====  ==========  ==========  ===============================  ======

Both worst points lie just west of lane 1's row of SRAMs, which starts at
x = 123.5 um. The SRAM power is only what its Liberty view and the 3 mW
allowance state, so these drops are estimates.

5 Power at three loads
======================

The texture unit's supply budget must allow for the block's power at full
load, partial load and idle, which is given below.

.. include:: power_loads.rst

6 Resets and commit
===================

``rst_n`` is the texture unit's core reset, and it must also reset the
shader's and the L1's sides of the block's ports. After it the L1 holds no
credits and no outstanding texel returns for the block, and the shader holds
no outstanding pixels. A core reset that reaches the block alone would leave
the L1 with credits and returns that no longer match the FIFOs.

The block is brought up in the order below.

1. Both clocks run. ``rst_n`` is held low for at least 4 ``clk`` cycles and
   ``ring_rst_n`` for at least 4 ``ring_clk`` cycles, in either order or
   together, with both clocks running throughout.
2. The two resets are released in either order. No packet with hop count 0
   may reach the block while ``ring_rst_n`` is low or in the 3 ring cycles
   after it rises.
3. The host writes every register of the node, because the shadow registers
   have no reset, and then sends a commit.
4. The host leaves 12 ring cycles after the commit before the next write or
   commit to the node, and a status read can confirm that nothing was
   dropped. ``pix_req_ready`` rises once the committed configuration has
   become active.

A commit sent before both resets are released may be discarded, and it then
sets ``dropped``. The host either reads ``dropped`` after such a commit or
simply commits after both resets. In every order of the resets,
``pix_req_ready`` stays 0 after power-up until a commit sent after them has
become active.

Every later core reset must be followed by a commit. The active and pending
configurations are cleared while the shadow is kept, so a single commit
packet is enough, and ``pix_req_ready`` stays 0 until the copy it makes has
become active. A commit that the node takes while ``rst_n`` is low is
discarded and sets ``dropped`` (interface document, section 7.4), so the
commit must follow the core reset. A ring reset alone keeps the active
configuration, but a ring reset during the commit handshake can lose the
copy, so the host then repeats the commit. Neither reset stops the
pass-through or the ring forwarding stage, so a reset of the block does not
drop a load return or a packet for another node.

7 Texel return credits
======================

The L1 keeps one credit counter per (lane, plane) stream, four at two lanes.
Each cycle in which a bit of ``tex_rtn_credit`` is 1 adds one credit, and
each return slot of the stream uses one. After a core reset the block grants
128 credits per stream over 128 cycles, then one for each FIFO entry freed.
The L1 must send a slot only while it holds a credit, keep each stream in
request order, and put at most one slot of each stream in a beat. A slot sent
without a credit is discarded and leaves the results undefined until the
next core reset.

8 Configuration ring
====================

The ring is a daisy chain without flow control, clocked by ``ring_clk``
(250 MHz, asynchronous to ``clk``). A packet carries a hop count, and each
node takes a packet whose count is 0 and forwards any other packet with the
count decremented. The host therefore addresses the n-th node after it with a
hop count of n (the first node is 0). Each node adds two ring cycles of
latency to a forwarded packet.

A status read answers with a packet whose hop count is 0xFF, so it passes up
to 255 further nodes before one would take it. The chain after the block must
be shorter than that.

9 Scan
======

The block has full scan and clock gating. In ``shift`` mode ``scan_en`` is
1, each clock gate is forced open, and both clocks run at 10 ns (100 MHz).
In ``func`` mode ``scan_en`` must be 0. The 16 chains of R24+ECO are listed
below (``make scan-shift`` in its own checks, every chain shifted without a
mismatch; R10's were the same). Chain k runs from ``scan_in[k]`` to
``scan_out[k]``.

=========================  ==============  ======
Chains                     Clock           Flops
=========================  ==============  ======
0 to 6, 8 to 13            ``clk``         1,426
7 and 14                   ``clk``         1,427
15                         ``ring_clk``    399
=========================  ==============  ======

A full load therefore takes 1,427 shift cycles, 14.27 us at 100 MHz. No
chain mixes clocks, so no lockup latch is needed. The last flop of each
chain is a functional flop, so ``scan_out`` toggles in ``func`` mode as
well. At sign-off the shift mode has +670 ps of setup slack at SS.

10 Hand-off views
=================

The views below are written by ``make views`` from the final block into
``build/views/``. The LEF and the two Liberty models are also committed
under ``views/``, and sign-off's ``rebuilt`` check holds them equal to the
build. Their first line names the run and commit of the block (R24+ECO,
441bc76).

===========================  ==================================================
File                         Content
===========================  ==================================================
``6_final.gds``              routed layout, without the SRAM layout
``yuv_sampler.lef``          abstract: outline, pins, M9 supply straps,
                             M1 to M9 blocked
``yuv_sampler_ss.lib``       timing model at SS, 0.63 V, 100 C
``yuv_sampler_ff.lib``       timing model at FF, 0.77 V, 0 C, for hold
``6_final.v``                netlist of the routed block
``6_final.spef``             extracted parasitics, one corner
``yuv_sampler_func.sdc``,    constraints of the two modes
``yuv_sampler_shift.sdc``
===========================  ==================================================

The kit's SRAM has no layout, so the parent must place the SRAM's own
layout under the eight empty ``fakeregfile_128x64`` cells of the GDS.

Each Liberty model is written in a session with its corner alone and with
ideal inputs, so that the parent's own drivers are counted once. The models
carry no derates. The parent's on-chip variation derates scale the
clock-to-output arcs like any cell delay, but they do not reach the setup
and hold constraints. On the inputs compared in R10 these are 10 to 32 ps
(SS) and 6 to 18 ps (FF) smaller than the block's own figures with its
derates. The SRAMs have a typical timing view only, which the block's
constraints derate by 10%. No port path passes through an SRAM, because the
ports are registered (interface document, section 1), so the models do not
depend on that view.

Every output has a single clock-to-output arc, built from its latest path
into a lumped load, which leaves out part of the wire delay from the
output buffer to the pin. Paths from the block's outputs therefore need
the margins below in a parent that times the models.

==========  ====================  =================
Corner      Setup margin (ps)     Hold margin (ps)
==========  ====================  =================
SS          8                     40
FF          8                     20
==========  ====================  =================

In R24+ECO's views the models were at most 3.56 ps (SS) and 4.75 ps (FF)
early on the latest arrival (``scan_out[15]``) and 37.81 ps (SS,
``scan_out[2]``) and 18.14 ps (FF, ``scan_out[1]``) late on the earliest
(R10: 4.0 and 6.7 ps early, 38.2 and 18.0 ps late). ``make check-views`` holds every output
to these margins and every listed input to the block within 0.5 ps. A
parent that reads the netlist with the SPEF needs no margin.

The SPEF is the flow's extraction. For R10 it equals sign-off's own
extraction net for net, which is written only inside a sign-off run. The
SDC files source ``/opt/signoff/sdc.tcl`` to find the mean register
arrival, so a parent without that file sets the clock references of the
budgets from the means in section 3.1.

11 Rebuilding the views
=======================

From a clean checkout, ``make signoff NUM_CORES=12`` builds the flow to the
final block's GDS, writes the views and runs sign-off with the project's
own checks. R10 ran this target in 4 h 53 min, 4 h 2 min of it for the flow
and 50 min for sign-off, and R15 in 4 h 37 min, 3 h 37 min of it for the
flow. Since run R19 the detailed route works on a gcell grid of 1.14 um,
which kept R20's route at a peak of 33.1 GB resident with no swap (R15, on
the stock grid: 44.4 GB), but took 3 h 30 min, and R20's flow 5 h 0 min
(``runs/r20_make_signoff.rst``). R24's flow took 4 h 49 min to the final
block on a slower machine, with the route stage at 2 h 12 min and 24.7 GB;
its ECO took 53 min (the scratch route 18 min 35 s at 22.4 GB), and the
views of the ECO block 6 min 51 s (``runs/r24_make_signoff.rst``). On R10's
block the views took 5 min 15 s and 3.0 GB on 2 threads, and ``make
check-views`` 6 min 14 s and 2.6 GB.

The views' header names the run and commit of the block, so a new block's
views differ from the committed ones in that line at least, and sign-off's
``rebuilt`` check fails until they are committed. After committing them,
``make signoff-checks SIGNOFF_ARGS=--record`` runs the sign-off and the own
checks once more on the same ``build/`` without rebuilding the block, and
writes ``runs/signoff.csv``. Once that is committed, ``make signoff-checks
SIGNOFF_ARGS=--release`` applies the release bars; the sign-off command
refuses both flags in one run, since a release compares its figures with the
record.

From a final block built elsewhere, ``make views FINAL_BLOCK=<results
folder>`` copies its final files into ``build/`` and writes the views
without running a flow stage. ``BLOCK_RUN`` and ``BLOCK_COMMIT`` must name
the block's run and commit when the folder has no ``6_final.origin``.

12 Status
=========

The block is not signed off. A whole sign-off run with ``--record`` judged
R25's ECO block at commit d4df2d0 (``runs/r25_signoff.rst``) and ended in
SIGNOFF OPEN: 29 checks passed, and ``routing`` (56 router markers) and
``drc`` (8 deck markers in the windows drawn) are open, all corner spacing
on M2 and M3 between a wire that the ECO routed and a net that it held.
The cause is the ECO's route: in its scratch design the router keeps its
plain spacing from the held nets but not their corner spacing. Run R27
(``runs/r27_eco_guard_sites.rst``) keeps the held net of each such
violation in place and guards its corner in later rounds. R15's
``make signoff`` ended in SIGNOFF FAIL (``runs/r15_make_signoff.rst``), and
R20's block met every timing item but missed the slew limit on two pins
(``runs/r20_make_signoff.rst``). The README's results table lists what has
been measured and by which run.
