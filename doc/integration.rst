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
supply grid.

The judged block is the final block of run R28 (``make signoff NUM_CORES=12
BLOCK_RUN=R28`` from commit c209c49, flow variant ``base``), whose
``6_final.origin`` reads ``R28 c209c49``. It has no ECO, and the flow's ECO
stage is not used for it. The views under ``views/`` are R28's. Figures
marked "R28 sign-off" are from the whole sign-off run on R28's build at
commit 4399179, and figures marked "R28 own checks" are from ``make
signoff-checks JUDGED_VARIANT=base`` on the same block at commit 6101265
(``runs/r28_make_signoff.rst``).

2 Pins
======

Every signal pin is a 0.24 um stub on the die edge, one track wide, and
neighbouring pins on one layer stand two tracks apart. The east and west
edges use M4 and M6, the north and south edges M5 and M7. The pin groups
of R28's LEF (read by ``scripts/check_views.py``) are listed below, with
their position along the edge measured from its south or west end.

======  ===========================  =====  ==============  ===============
Edge    Ports                        Pins   Layers          Position (um)
======  ===========================  =====  ==============  ===============
west    ``pix_req_*``                514    M4 294, M6 220  220.5 to 248.7
west    ``res_*``                    162    M4 93, M6 69    125.1 to 133.9
west    ``pt_out_*``                 521    M4 297, M6 224  10.9 to 39.4
east    ``tex_req_*``                194    M4 111, M6 83   215.2 to 254.0
east    ``tex_rtn_*``                261    M4 148, M6 113  117.9 to 141.1
east    ``pt_in_*``                  521    M4 298, M6 223  2.2 to 59.3
north   ``clk``, ``rst_n``,          70     M5 41, M7 29    7.5 to 167.8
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
block's mean register arrival. The mean at SS and the distance of the port
registers (those whose data reach or leave a pin) from it are listed below
in ps, from the ``clocks`` check of the R28 sign-off. The limit is 5% of the
clock period.

============  ===============  ==============  ====================  =======
Clock         Mean at SS       Port registers  Worst from the mean   Limit
============  ===============  ==============  ====================  =======
``clk``       498.5            2,033           36.3                  44.45
``ring_clk``  362.5            98              19.8                  200
============  ===============  ==============  ====================  =======

No ``clk`` port register lies more than 24.9 ps (TT) or 25.7 ps (FF) from
the mean. The project's clock report (``make clock-report``) takes each
arrival midway between the early and late arrival, so the constraints'
on-chip variation derates cancel, and measures it with the constraints'
BUFx2 driving the clock pin. In the R28 own checks it puts the worst
``clk`` port register at SS on the north edge, and those of the west, east
and south edges at most 25.9, 23.1 and 18.8 ps from the mean.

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

The R28 sign-off passed setup and hold in both modes at every corner.
Its worst slacks are listed below.

=============  ======  ==========  ==============================================
Check          Corner  Slack (ps)  Path
=============  ======  ==========  ==============================================
setup          SS      +2.32       ``u_texel_return/rtn_slot[16]`` to lane 0's
                                   luma RAM ``wdata_in[16]`` (``func``)
setup          TT      +164.5
setup          FF      +223.4
hold           SS      +10.00      ``pt_in_data[510]`` into
                                   ``u_pass_through/stage1_data[510]``
hold           TT      +9.78       ``pt_in_data[510]`` into
                                   ``u_pass_through/stage1_data[510]``
hold           FF      +0.10       scan path ``u_footprint/g_pipe[1].u_pipe/s4[143]``
                                   to ``s5[144]/SI`` (``func`` and ``shift``)
output setup   SS      +35.6       ``pt_out_data[389]``
output hold    FF      +65.2       ``pix_req_ready``
=============  ======  ==========  ==============================================

The worst hold paths at SS and TT run from ``pt_in_*`` into the
pass-through's first stage, so the L1 side must hold ``pt_in_*`` until the
clock edge at the block's mean arrival, as the 0 ns minimum requires.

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
use only what the chip's limit leaves after the block's share. The ``ir``
check of the R28 sign-off found the static drops listed below, with an
ideal supply on each of the 15 M9 pin shapes of a rail. The power is that
of the sign-off ``power`` check at TT in ``func`` on the full-load
workload, with each SRAM at its Liberty power plus 3 mW. It is 127.3 mW in
all, of which 82.54 mW is internal, 19.62 mW switching and 1.12 mW leakage
power, and 24 mW is the allowance of the eight SRAMs. The supply is 0.70 V.

=====  =================  =====================  ======
Rail   Worst              Worst at               Limit
=====  =================  =====================  ======
VDD    13.8 mV, 1.97%     ``sram_clkbuf_1``      3%
VSS    14.4 mV, 2.06%     ``sram_clkbuf_5``      3%
=====  =================  =====================  ======

The SRAM power is only what its Liberty view and the 3 mW allowance state,
so the SRAMs' share of the power and these drops are estimates.

5 Power at three loads
======================

The texture unit's supply budget must allow for the block's power at full
load, partial load and idle, which ``make power-table`` writes from the
judged block and its sign-off run.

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
In ``func`` mode ``scan_en`` must be 0. The 16 chains of R28's final block
hold 21,796 flops and are listed below. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. In the R28 own checks ``make scan-shift`` shifted all 16
chains without a mismatch.

=========================  ==============  ================
Chains                     Clock           Flops
=========================  ==============  ================
0 to 14                    ``clk``         1,426 or 1,427
15                         ``ring_clk``    401
=========================  ==============  ================

A full load therefore takes 1,427 shift cycles, 14.27 us at 100 MHz. No
chain mixes clocks, so no lockup latch is needed. The last flop of each
chain is a functional flop, so ``scan_out`` toggles in ``func`` mode as
well.

10 Hand-off views
=================

The views below are written by ``make views`` from the final block into
``build/views/``. The LEF and the two Liberty models are also committed
under ``views/``, and sign-off's ``rebuilt`` check holds them equal to the
build. Their first line names the run and commit of the block (``from run
R28, commit c209c49``). R28's views were written by ``make views
FINAL_BLOCK=build/flow/results/asap7/yuv_sampler/base`` and committed at
6101265.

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
and hold constraints. The SRAMs have a typical timing view only, which the
block's constraints derate by 10%. No port path passes through an SRAM,
because the ports are registered (interface document, section 1), so the
models do not depend on that view.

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

In R28's views the models are at most 4.26 ps (SS) and 6.81 ps (FF) early
on the latest arrival, and 37.04 ps (SS) and 17.56 ps (FF) late on the
earliest (``make check-views``, R28 own checks). ``make check-views`` holds
every output to these margins and every listed input to the block within
0.5 ps. A parent that reads the netlist with the SPEF needs no margin.

The SPEF is the flow's extraction. The SDC files source
``/opt/signoff/sdc.tcl`` to find the mean register arrival, so a parent
without that file sets the clock references of the budgets from the
block's mean arrival (section 3.1).

11 Rebuilding the views
=======================

From a clean checkout, ``make signoff NUM_CORES=12`` builds the flow to the
final block's GDS, writes the views and runs sign-off with the project's
own checks. In R28 the flow took 2 h 57 min on 12 cores to the final
block and its GDS. The detailed route took 1 h 19 min of it, over 7 passes
of the route schedule, with the router at a peak of 24.3 GB. The views took
about 5 min, and the whole sign-off run about 52 min at ``-j 10``.

The views' header names the run and commit of the block, so a new block's
views differ from the committed ones in that line at least, and sign-off's
``rebuilt`` check fails until they are committed. After committing them,
``make signoff-checks SIGNOFF_ARGS=--record`` runs the sign-off and the own
checks once more on the same ``build/`` without rebuilding the block, and
writes ``runs/signoff.csv``. Once that is committed, ``make signoff-checks
SIGNOFF_ARGS=--release`` applies the release bars. The sign-off command
refuses both flags in one run, since a release compares its figures with the
record.

From a final block built elsewhere, ``make views FINAL_BLOCK=<results
folder>`` copies its final files into ``build/`` and writes the views
without running a flow stage. ``BLOCK_RUN`` and ``BLOCK_COMMIT`` must name
the block's run and commit when the folder has no ``6_final.origin``.

12 Status
=========

R28's final block was judged by ``signoff run signoff/yuv_sampler.toml -D
variant=base -j 7 --record`` at commit 4399179 (the R28 sign-off), and the
README gives its outcome. The checks of that run listed below passed.

==============  ==========  ====================================================
Check           Items       R28 sign-off
==============  ==========  ====================================================
``slack``       42 of 42    section 3.2
``electrical``  13 of 13    worst data slew 306 ps at FF and 298.2 ps at SS
                            (limit 320 ps), worst capacitance 12.85 fF
                            (limit 23.04 fF)
``clocks``      16 of 16    section 3.1, clock pin slew at most 32.5 ps at TT
                            (limit 60 ps) over 21,796 pins
``ir``          2 of 2      section 4
``routing``     6 of 6      0 violations, 0 shorts and 0 opens on 162,475
                            signal nets
``drc``         3 of 3      0 judged markers, the deck run on 98 of the
                            die's 486 windows
``lvs``         7 of 7
==============  ==========  ====================================================

The R28 own checks passed as well. Those not given in an earlier section
are listed below.

=========================  ====================  ==========================
Own check                  Limit                 R28 own checks
=========================  ====================  ==========================
utilization                50 to 70% (planned)   58.6%
SLVT share                 at most 28%           0.53%
gated flops                at least 90%          97.62%
four-state reset           no unknown output     passes with both resets
                                                 together and with the core
                                                 reset 600 cycles before the
                                                 ring reset
=========================  ====================  ==========================

The README's results table lists what has been measured and by which run.
