======================
yuv_sampler Interface
======================

1 Ports
=======

The block has the ports below. ``LANES`` is 2 unless stated otherwise. The
In reset column gives the value of an output while its domain is in reset.

=====================  ===  ==========  ============  ==========================
Port                   Dir  Width       Clock         In reset
=====================  ===  ==========  ============  ==========================
``clk``                in   1
``rst_n``              in   1           asynchronous
``ring_clk``           in   1
``ring_rst_n``         in   1           asynchronous
``pix_req_valid``      in   1           ``clk``
``pix_req_data``       in   512         ``clk``
``pix_req_ready``      out  1           ``clk``       0
``res_valid``          out  1           ``clk``       0
``res_data``           out  160         ``clk``       not reset
``res_ready``          in   1           ``clk``
``tex_req_valid``      out  1           ``clk``       0
``tex_req_data``       out  192         ``clk``       not reset
``tex_req_ready``      in   1           ``clk``
``tex_rtn_valid``      in   1           ``clk``
``tex_rtn_data``       in   256         ``clk``
``tex_rtn_credit``     out  2*LANES     ``clk``       0
``pt_in_valid``        in   1           ``clk``
``pt_in_tag``          in   8           ``clk``
``pt_in_data``         in   512         ``clk``
``pt_out_valid``       out  1           ``clk``       not reset, keeps streaming
``pt_out_tag``         out  8           ``clk``       not reset, keeps streaming
``pt_out_data``        out  512         ``clk``       not reset, keeps streaming
``ring_in_valid``      in   1           ``ring_clk``
``ring_in_data``       in   48          ``ring_clk``
``ring_out_valid``     out  1           ``ring_clk``  not reset, keeps forwarding
``ring_out_data``      out  48          ``ring_clk``  not reset, keeps forwarding
``scan_en``            in   1
``scan_in``            in   16
``scan_out``           out  16
=====================  ===  ==========  ============  ==========================

Every output is driven directly by a flop. Every input except ``res_ready``
and ``tex_req_ready`` is captured by a flop before any logic. Those two are
used in the cycle they arrive and only select the hold path of their output
register. A transfer on a valid/ready port takes place at each ``clk`` edge
at which both valid and ready are 1. ``scan_en`` must be 0 in functional
operation.

2 Pixel Requests
================

A request beat carries two 256-bit pixel lanes. Pixel p occupies bits
``[256p+255:256p]`` of ``pix_req_data``, with the fields listed below.

==========  ==============  ============================================
Bits        Field           Meaning
==========  ==============  ============================================
[31:0]      ``u``           FP32 normalized coordinate
[63:32]     ``v``           FP32 normalized coordinate
[95:64]     ``dudx``        FP32
[127:96]    ``dvdx``        FP32
[159:128]   ``dudy``        FP32
[191:160]   ``dvdy``        FP32
[194:192]   descriptor      index of the descriptor (0 to 7)
[195]       ``two_levels``  0 is one level (nearest), 1 blends two levels
[196]       valid           pixel valid
[211:197]   tag             15 bits, returned with the result
[255:212]   reserved        ignored
==========  ==============  ============================================

``pix_req_ready`` is registered, and a 2-entry skid buffer holds the beats
already taken when the front end stops. No beat is taken while
``pix_req_ready`` is 0. The block does not require ``pix_req_valid`` to stay
high until the transfer. ``pix_req_ready`` is 0 during a core reset, from
power-up or a core reset until a configuration
copied after it has become active, while a committed configuration waits to
become active, and while the front end is held.

The valid pixels of a beat go to the lanes in round-robin order, pixel 0
before pixel 1. The pointer is at lane 0 after a core reset. A beat whose two
valid bits are 0 is accepted and produces no result. A pixel is processed
with the configuration that is active when it is accepted.

3 Results
=========

A result beat carries two pixels in the layout below.

==========  ===================================================
Bits        Field
==========  ===================================================
[15:0]      pixel 0 R, FP16
[31:16]     pixel 0 G, FP16
[47:32]     pixel 0 B, FP16
[63:48]     pixel 0 A, FP16
[127:64]    pixel 1 RGBA, same layout
[128]       pixel 0 valid
[129]       pixel 1 valid
[144:130]   pixel 0 tag
[159:145]   pixel 1 tag
==========  ===================================================

The block sends one result beat for every request beat that had at least one
valid pixel, in request order. Each pixel keeps the position (0 or 1) that it
had in its request beat. An invalid position carries 0 in its data, tag and
valid bit. A is the active configuration's alpha register.

``res_valid`` and ``res_data`` hold while ``res_ready`` is 0, and
``res_ready`` may stay 0 for any number of cycles. A held result fills the
lane's result buffer, and the back-pressure then reaches the texel FIFOs, the
sequencer and ``pix_req_ready`` in that order. No result is lost. With
``LANES`` = 1 a beat with two valid pixels may take two cycles to assemble.

4 Texel Requests
================

A texel request beat carries three 64-bit slots. Slot k occupies bits
``[64k+63:64k]`` of ``tex_req_data``, with the fields listed below.

=========  ==========  ===========================================================
Bits       Field       Meaning
=========  ==========  ===========================================================
[15:0]     x           signed, column of the quad's top-left texel at its level
[31:16]    y           signed, row of the quad's top-left texel
[35:32]    level       mip level (0 to 15)
[38:36]    descriptor  descriptor index
[39]       plane       0 is luma, 1 is chroma (one request for the Cb and Cr quads)
[41:40]    lane        lane that consumes the quad
[62:42]    reserved    0
[63]       valid       slot valid
=========  ==========  ===========================================================

Slots are filled from slot 0 upward, and an unused slot is all zeros. A beat
with ``tex_req_valid`` 1 carries at least one valid slot. A beat carries at
most one slot of each (lane, plane) stream. Within a stream, requests leave
in probe order. The quad's coordinates can lie outside the
level, and the testbench's L1 model clamps them to the level (specification,
section 7.9).

``tex_req_valid`` and ``tex_req_data`` hold while ``tex_req_ready`` is 0.
When requests wait, the slot queues fill and the sequencer stops admitting
probes for the affected streams.

5 Texel Returns and Credits
===========================

5.1 Return beat
---------------

A return beat carries three 85-bit slots. Slot k occupies bits
``[85k+84:85k]`` of ``tex_rtn_data``, and bit 255 is ignored. The slot fields
are listed below.

=========  ========  ===============================================
Bits       Field     Meaning
=========  ========  ===============================================
[39:0]     quad 0    luma quad, or the Cb quad of a chroma slot
[79:40]    quad 1    Cr quad of a chroma slot, ignored for luma
[80]       plane     0 is luma, 1 is chroma
[82:81]    lane      destination lane
[83]       valid     slot valid
[84]       reserved  ignored
=========  ========  ===============================================

Each 40-bit quad holds four 10-bit texels as listed below. An 8-bit surface
puts each value in the low 8 bits of its field, with the upper 2 bits 0.

=========  ===================
Bits       Texel
=========  ===================
[9:0]      (x, y)
[19:10]    (x+1, y)
[29:20]    (x, y+1)
[39:30]    (x+1, y+1)
=========  ===================

A slot is taken when ``tex_rtn_valid`` and the slot's valid bit are both 1. The
L1 must follow three rules:

* Each stream is returned in request order.
* A slot of a stream is sent only while the L1 holds a credit for it.
* A beat carries at most one slot of each stream.

Slots of different streams may use any of the three positions, in any order
relative to each other. There is no ready on the return port.

5.2 Credits
-----------

``tex_rtn_credit`` has one bit per stream, as listed below. Each cycle in which
a bit is 1 grants one credit for that stream.

=========  =====================
Bit        Stream
=========  =====================
2l         lane l luma
2l+1       lane l chroma
=========  =====================

After a core reset ends, the block grants 128 credits per stream at one per
cycle, so each bit is 1 for 128 cycles. From then on it grants one credit for
every FIFO entry the lane frees. The block keeps a count of credits owed per
stream (128 after reset, plus one per freed entry, minus one per granted
cycle) and drives the bit from a flop that is 1 while the count is not 0.
The L1 may use a credit from the cycle after the bit is 1, and it cannot
hold more than 128 credits for a stream.

6 Pass-through
==============

``pt_out_valid``, ``pt_out_tag`` and ``pt_out_data`` equal ``pt_in_valid``,
``pt_in_tag`` and ``pt_in_data`` delayed by two ``clk`` cycles, through two
stages of 521 flops. The bus has no flow control and may carry a beat every
cycle. The tag and data registers of each stage load only when that stage's
incoming valid is 1, so ``pt_out_tag`` and ``pt_out_data`` hold the last
valid beat while ``pt_out_valid`` is 0. The pass-through has no reset. Its
valid flops are unknown after power-up until two cycles after
``pt_in_valid`` is known, and it keeps streaming through both resets.

7 Configuration Ring
====================

7.1 Packets
-----------

A ring packet is qualified by its valid bit and has the fields below, on both
``ring_in_data`` and ``ring_out_data``.

=========  =========  ===========================================
Bits       Field      Meaning
=========  =========  ===========================================
[47:40]    hop        hops left, 0 addresses this node
[39:32]    address    register address
[31:0]     data       write data
=========  =========  ===========================================

The node registers ``ring_in`` in an input flop. In the next ring cycle it
takes the packet if the hop count is 0, and otherwise forwards it with the
hop count decremented to the ``ring_out`` flops. A forwarded packet therefore
leaves two ring cycles after it arrives. A taken packet leaves a cycle with
``ring_out_valid`` 0, except a status read, which is replaced by its reply.
The ring has no flow control and may carry a packet every ring cycle.

7.2 Register map
----------------

A packet with hop count 0 writes the register at its address, as listed
below. Data bits outside the listed fields are ignored.

===========  ===================  ==============================================
Address      Register             Fields
===========  ===================  ==============================================
0x00-0x07    descriptor d         see the descriptor table
0x10-0x18    coefficient c0..c8   [13:0] signed S3.10
0x19         offsets              [9:0] ``y_offset``, [25:16] ``c_offset``
                                  (10-bit codes)
0x1A         alpha                [15:0] FP16
0x1B         sampling             see the sampling table
0xFE         status read          returns and clears ``dropped``
0xFF         commit               starts the commit handshake
===========  ===================  ==============================================

Packets to other addresses are taken and ignored, and never set ``dropped``.

The coefficients map the offset-corrected Y', Cb' and Cr' to color as
R = c0 Y' + c1 Cb' + c2 Cr', G = c3 Y' + c4 Cb' + c5 Cr' and
B = c6 Y' + c7 Cb' + c8 Cr'. A descriptor has the fields below.

=======  ==============  ============================================
Bits     Field           Meaning
=======  ==============  ============================================
[3:0]    ``lw``          log2 of the luma width, 1 to 12
[7:4]    ``lh``          log2 of the luma height, 1 to 12
[11:8]   ``last_level``  last mip level, 0 to 12
[12]     ``depth10``     1 for a 10-bit surface, 0 for 8-bit
=======  ==============  ============================================

The sampling register has the fields below.

=========  ===============  ====================================================
Bits       Field            Meaning
=========  ===============  ====================================================
[4:0]      ``aniso_limit``  probe limit, 0 and 1 mean 1, values over 16 mean 16
[15:8]     ``lod_bias``     signed S3.4
[23:16]    ``lod_min``      U4.4
[31:24]    ``lod_max``      U4.4
=========  ===============  ====================================================

The shadow registers have no reset, so the host must write every register
before the first commit after power-up. Results for descriptor values outside
the listed ranges are not specified.

7.3 Status read
---------------

A status read with hop count 0 is replaced on ``ring_out`` by the reply below,
and ``dropped`` is cleared. The reply's hop count lets it pass up to 255
further nodes before one of them would take it.

=========  ===========
Bits       Value
=========  ===========
[47:40]    0xFF
[39:32]    0xFE
[31:1]     0
[0]        ``dropped``
=========  ===========

``dropped`` is a sticky flag, cleared by a ring reset and by a status read. It
is set when a register write or a commit arrives while the commit handshake is
busy, and that write or commit is discarded. It is also set when a commit is
discarded after a core reset (section 7.4).

7.4 Commit
----------

Shadow writes take effect only through a commit. A commit copies the shadow
into a pending set in the core, and the pending set becomes the active
configuration once no pixel is in flight. While the pending set waits,
``pix_req_ready`` is 0. A commit that arrives while an earlier pending set
still waits overwrites that set. While ``rst_n`` is high, the handshake
completes within 12 ring cycles of the commit leaving ``ring_in``, however
long the drain lasts. The host must leave 12 ring cycles after a commit
before its next write or commit to the node. A status read may follow at
once.

A commit that the node takes while ``rst_n`` is low, or a handshake that a
core reset interrupted before the node saw the core's acknowledge, ends
without a copy and sets ``dropped``, within 12 ring cycles of ``rst_n``
rising. A commit that the node takes less than one ring cycle after ``rst_n``
rises is either copied or ends in the same way.

After power-up and after a core reset the active configuration is all zeros
and not valid, and the shadow is kept. ``pix_req_ready`` stays 0 until a
commit sent after the reset (after both resets at power-up, released in
either order) has become active, so the host must commit again and no pixel
is processed with the zero configuration.

8 Reset Behaviour
=================

The two resets act on the ports as listed below.

=======================  ===================================  ===================================
Ports                    Core reset (``rst_n`` low)           Ring reset (``ring_rst_n`` low)
=======================  ===================================  ===================================
``pix_req_*``            ready 0, nothing accepted, pointer   unaffected
                         back to lane 0
``res_*``                valid 0, results in flight lost      unaffected
``tex_req_*``            valid 0, queued requests lost        unaffected
``tex_rtn_*``            credits 0, slots ignored, owed       unaffected
                         credits set to 128
``pt_*``                 keeps streaming, two-cycle latency   unaffected
``ring_*``               unaffected                           keeps forwarding packets with a
                                                              nonzero hop count
configuration            active and pending cleared, shadow   shadow, pending and active kept,
                         and ``dropped`` kept                 ``dropped`` cleared
=======================  ===================================  ===================================

The outputs go to their reset values at the first edge of their clock after
the reset input falls. The reset is released two edges after the input rises
(three when it rises close to an edge), and the outputs can leave their reset
values at the following edge. ``pix_req_ready`` and the credit bits can
therefore first be 1 after the third ``clk`` edge that follows the rise of
``rst_n``. ``rst_n`` must be low for at least 4 ``clk`` cycles and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles, with both clocks running.

``rst_n`` also resets the shader's and the L1's sides of these ports. After
it the L1 holds no credits and no outstanding returns for the block, and the
shader holds no outstanding pixels. A beat transferred at the first ``clk``
edge after ``rst_n`` falls is lost, and neither side expects it after the
reset.

The host must not send a packet with hop count 0 to the node while
``ring_rst_n`` is low or in the 3 ring cycles after it rises. Such a packet's
effect is not specified. A write or commit that reaches ``ring_in`` in the
last ring cycle before ``ring_rst_n`` falls is lost.

9 Concurrent Requests
=====================

The outcome wherever two requests meet on one address or resource is listed
below. Where the order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A return slot is written to a FIFO entry that the lane is waiting for
     - The entry becomes readable in the cycle after its write, and the probe
       can start from that cycle. A macro never reads and writes one address
       in one cycle.
   * - Slots of several streams in one return beat
     - Each is written to its stream's FIFO in the same cycle. Their
       positions in the beat and their order relative to each other are free.
   * - Two slots of one stream in one return beat
     - Not allowed. The results are undefined until the next core reset.
   * - A slot arrives for a stream whose FIFO is full (no credit held)
     - The slot is discarded. The results are undefined until the next core
       reset.
   * - A credit is granted in the cycle a slot of the same stream arrives
     - Independent. The credit stands for an entry already freed, so the slot
       fits whenever the L1 counts its credits.
   * - A request beat while a commit waits
     - Not accepted, because ``pix_req_ready`` is 0.
   * - A commit while pixels are in flight
     - The copy is made at once, and the move to active waits until no pixel,
       probe or result remains, including results held by ``res_ready`` low.
       Pixels accepted before the move use the old configuration throughout,
       and later pixels the new one.
   * - A second commit while the first pending set waits
     - Acknowledged within the normal bound. Its copy overwrites the waiting
       set, which never becomes active. No pixel is accepted in between, so
       every pixel accepted after the drain uses the second set.
   * - A register write or commit while the handshake is busy
     - Discarded, and ``dropped`` is set.
   * - A status read while the handshake is busy
     - Answered normally. The node takes one packet per ring cycle, so a
       status read cannot meet a discarded write in the same cycle. A status
       read in the ring cycle in which a request discarded after a core reset
       ends returns the old ``dropped`` value and leaves ``dropped`` set.
   * - Two writes to one register before a commit
     - The later write wins.
   * - A write after a completed handshake, while its pending set waits
     - Written to the shadow, and made active by the next commit.
   * - A core reset during the commit handshake
     - The core's ``ack``, pending set and active set are cleared. If the
       node has not yet seen ``ack``, the request ends without a copy and
       sets ``dropped`` (section 7.4), otherwise the handshake ends idle.
       ``pix_req_ready`` stays 0 until a copy made after the reset has
       become active, and the host commits again after the core reset.
   * - A ring reset during the commit handshake
     - ``req`` is cleared. If the core has already seen ``req``, its copy is
       made and becomes active, otherwise no copy is made, so the host must
       repeat the commit to be certain of it. The shadow registers have no
       reset, so a copy made while the ring reset acts takes the committed
       shadow, never a cleared one. The ring side is idle by the first ring
       cycle in which the host may send to the node again.
   * - A core reset while load returns stream through the pass-through
     - Each beat passes with its two-cycle latency.
   * - A ring reset while packets for other nodes pass
     - Packets with a nonzero hop count are forwarded.

10 Scan Ports
=============

``scan_in`` is unused and ``scan_out`` is tied to 0 in the RTL. The flow
stitches 16 chains between them, one of which holds only the ring domain's
flops. In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz.
