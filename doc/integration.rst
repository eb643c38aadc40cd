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

2 Resets
========

``rst_n`` is the texture unit's core reset, and it must also reset the
shader's and the L1's sides of the block's ports. After it the L1 holds no
credits and no outstanding texel returns for the block, and the shader holds
no outstanding pixels. A core reset that reaches the block alone would leave
the L1 with credits and returns that no longer match the FIFOs.

``rst_n`` must be low for at least 4 ``clk`` cycles and ``ring_rst_n`` for at
least 4 ``ring_clk`` cycles, with both clocks running. Neither reset stops the
pass-through or the ring forwarding stage, so a reset of the block does not drop
a load return or a packet for another node. After power-up and after a core reset
``pix_req_ready`` stays 0 until a commit made after the reset has become
active, so the host must commit the configuration again before the shader's
pixels are accepted. After power-up the host must write every register before
the first commit, because the shadow registers have no reset.

3 Texel Return Credits
======================

The L1 keeps one credit counter per (lane, plane) stream, four at two lanes.
Each cycle in which a bit of ``tex_rtn_credit`` is 1 adds one credit, and
each return slot of the stream uses one. After a core reset the block grants
128 credits per stream over 128 cycles, then one for each FIFO entry freed.
The L1 must send a slot only while it holds a credit, keep each stream in
request order, and put at most one slot of each stream in a beat. A slot sent
without a credit is discarded and leaves the results undefined until the
next core reset.

4 Pass-through
==============

The pass-through delays ``pt_in_valid``, ``pt_in_tag[7:0]`` and
``pt_in_data[511:0]`` by two ``clk`` cycles, through two register stages.
Both neighbours count on this latency. There is no flow control, and a beat
can pass every cycle. The stages have no reset, so ``pt_out_valid`` is
unknown after power-up until two cycles after ``pt_in_valid`` is driven.
The tag and data outputs hold the last valid beat while ``pt_out_valid`` is
0.

5 Configuration Ring
====================

The ring is a daisy chain without flow control, clocked by ``ring_clk``
(250 MHz, asynchronous to ``clk``). A packet carries a hop count, and each
node takes a packet whose count is 0 and forwards any other packet with the
count decremented. The host therefore addresses the n-th node after it with a
hop count of n (the first node is 0). Each node adds two ring cycles of
latency to a forwarded packet.

A status read answers with a packet whose hop count is 0xFF, so it passes up
to 255 further nodes before one would take it. The chain after the block must
be shorter than that. The host must leave 12 ring cycles after a commit
before its next write or commit to the same node, and it can check with a
status read that no write was dropped.

6 Scan
======

The block has full scan and clock gating. Its modes are listed below.

=========  ===========  ===========================  ========================
Mode       ``scan_en``  Clocks                       Chains
=========  ===========  ===========================  ========================
``func``   0            ``clk`` 0.889 ns,
                        ``ring_clk`` 4.0 ns
``shift``  1            both at 10 ns (100 MHz)      16, ``scan_in[15:0]`` to
                                                     ``scan_out[15:0]``
=========  ===========  ===========================  ========================

The ring domain's flops form one separate chain, and the core's flops the
other fifteen, so no chain mixes clocks. ``scan_en`` also forces each clock
gate open. ``scan_in`` and ``scan_out`` enter on the north and south edges.

7 Power
=======

The supply pins are on M9, over an M8 and M9 mesh. Static IR drop inside the
block is held to 3% of the supply on each rail, measured from those pins with
each macro at 3 mW. The texture unit's grid adds its own drop on top of this,
so its budget must leave the block its 3%. Inside the outline, signals route
on M7 and below, and M8 and M9 carry only power.

7.1 Power at three loads
------------------------

The texture unit's supply budget should allow for the block's power at full
load, partial load and idle, which is given below.

.. include:: power_loads.rst

8 Hand-off Views
================

``make views`` builds the views below from the final database into
``build/views/``. Each Liberty model is written in a session with its corner
alone, with ideal drive on the inputs, so that the integrator's own drivers
are counted once.

===============  =============================================================
View             Content
===============  =============================================================
GDS              routed layout
LEF              abstract with pins, obstructions and supply pins on M9
Liberty, SS      timing model at SS, 0.63 V, 100 C
Liberty, FF      timing model at FF, for hold
netlist          Verilog netlist of the routed block
SPEF             extracted parasitics
SDC              constraints for ``func`` and ``shift``
===============  =============================================================

The macros have a typical timing view only, derated by 10%, so the Liberty
models and the power and IR figures that rest on them are estimates.

9 Status
========

The block is not signed off yet. The open misses are listed with their
figures in ``signoff/pending``, and the specification's results tables show
what has been measured and by which run.
