==========================
yuv_sampler Specification
==========================

1 Design
========

``yuv_sampler`` is the anisotropic 4:2:0 YUV sampler of a GPU texture unit.
It reads 8-bit and 10-bit semi-planar surfaces, walks anisotropic probes in
the luma and chroma planes independently, filters each probe bilinearly,
converts it to RGB with a programmable matrix, and returns the weighted
average as RGBA FP16. It is one flat ASAP7 block with no hardened partition.

A pixel request beat carries two pixels. Both pass the footprint unit in the
same cycle, and the probe sequencer hands valid pixels to the lanes in
round-robin order. Each lane retires one probe per cycle and returns its
pixels in the order it took them, so results leave in request order. A pixel
holds its lane for the larger of its luma and chroma probe counts, times its
number of mip levels (1 or 2).

The main figures are listed below. The Measured column is filled from the
named run once that run exists. Slack from R06 is the flow's estimate after
global routing, not yet sign-off's on the extracted layout.

=======================  ============================  ================  =====
Figure                   Target                        Measured          Run
=======================  ============================  ================  =====
core clock               1.125 GHz (0.889 ns)          -20.9 ps (GRT)    R06
setup corner             SS, 0.63 V, 100 C, 5% OCV     -20.9 ps (GRT)    R06
hold corners             SS and FF, 5% OCV             +10.0 ps at FF    R06
lanes (``LANES``)        2 (1 to 3 legal)
standard cells           about 145,000 (plan, 2.3)     144,387           R06
SRAM macros              8 ``fakeregfile_128x64``
outline (die)            175.293 x 260.780 um, at      175.3 x 260.8 um  R06
                         most 45,713 um2 (frozen)
starting utilization     52%                           52.0%             R06
=======================  ============================  ================  =====

2 Units and Pipeline
====================

The block contains the units below. The planned size is about 145,000
standard cells at two lanes, corrected at RTL freeze to what the frozen RTL
synthesizes to (144,387 cells in runs R06 and R10). The first plan estimated
about 51,000 cells; that estimate is kept beside the plan in the table, with
the count of run R01 (``runs/r01_first_synthesis.rst``), the first hierarchical
synthesis, whose flat netlist (run R02) held 120,755 cells.

=====================  ==========================================  =========  ========  =======
Unit                   Modules                                     Plan       First     R01
                                                                   (frozen)   estimate
=====================  ==========================================  =========  ========  =======
ports and staging      ``pixel_port``, ``result_port``,            13,743     3,000     14,392
                       ``texel_return_port``, ``texel_staging``
footprint              ``footprint``                               49,112     6,000     48,328
probe sequencer        ``probe_sequencer``                         10,171     4,000     12,224
lanes (two)            ``filter_lane``, ``convert_accumulate``     67,000     34,000    78,758
pass-through           ``pass_through``                            2,086      2,500     2,086
ring and control       ``config_ring``, ``reset_sync``             2,173      1,500     2,460
top level              ``yuv_sampler``                             102
total                                                              144,387    51,000    158,250
=====================  ==========================================  =========  ========  =======

The plan column is the synthesis of the frozen RTL (run R10's
``synth_stat.txt`` through ``scripts/unit_cells.py``, the same netlist as
R06's). Two changes after the freeze moved the count. Run R11
held only the varying carry-save bits (144,165 cells), and run R15 gave the
footprint pipes' stage 11 and 12 adds modules of their own, so that
synthesis maps them for depth (147,692 cells in sign-off's count, the footprint unit 52,026).
Sign-off's size check allows 1.5 times the plan. The first estimate missed the arithmetic that the reference model makes
bit-exact (R01, section 3):

* each footprint pipe converts twelve FP32 values to fixed point and computes
  four 24 x 12 bit products and four start positions per pixel, at one request
  beat per cycle;
* each lane's conversion holds nine 13 x 14 bit matrix products, three weight
  products and three 26 x 17 bit normalization products, pipelined to the
  stage budget with carry-save registers between stages;
* the ports and queues hold 512-bit beats in full (input flops and a 2-entry
  skid buffer).

One lane (``LANES`` = 1) would still need about 115,000 cells and misses the
isotropic rate: a 2x2 quad of isotropic pixels then takes four probe cycles
against the limit of 3.0 (R01, section 4). The size is therefore the function's
own; the block is neither padded nor cut to meet a figure.

The footprint unit scales the Jacobian to texels for each plane, with the
chroma plane at half resolution, and gives each plane a major axis, a probe
count of 1 to 16, a probe step and a level of detail. The sequencer steps both
planes along their major axes. A chroma probe that lands on the same texel
quad as the previous one is merged into it, and the probe context records
whether each luma probe pairs with a new chroma result or reuses the last one.
The chroma filter registers load only for a new chroma result.

No stall signal reaches the lanes. The sequencer admits a probe only when its
lane has room in the FIFOs and slot queues the probe uses. The lane starts a
probe when its context and quad entries are present and, for the first probe
of a pixel, when it can reserve a result buffer entry. From there its stages
advance on their valid bits. The front end (pixel input, footprint and
the sequencer's pixel queues) is elastic instead. It is held by ``fe_hold``,
a registered almost-full of the pixel queues, which acts on the stage
clock-gate enables and valid flops.

Every output port is driven by a flop, and every input except ``res_ready``
and ``tex_req_ready`` is captured by a flop before any logic. The two ready
inputs are used in the cycle they arrive, because a registered ready would
lose or repeat a beat, and each selects only the hold path of its output
register and 2-entry skid buffer.

3 Memories
==========

Each lane has four FIFOs of 128 entries, one ``fakeregfile_128x64`` each.
The macro is a two-port (one read, one write) register file of 8.36 x 33.6 um
with its signal pins on its west edge on M4. The RTL instantiates it through
the wrapper ``sram_2p_128x64``. The simulation model in ``tb/models/`` is the
project's own, because the kit's model has different ports. The FIFOs of one
lane are listed below.

==============  ==========  =================  ======================
FIFO            Width used  Writer             Reader
==============  ==========  =================  ======================
luma quads      40 of 64    texel return slot  lane, at probe start
Cb quads        40 of 64    texel return slot  lane, at probe start
Cr quads        40 of 64    texel return slot  lane, at probe start
probe context   62 of 64    sequencer          lane, prefetched
==============  ==========  =================  ======================

One chroma return slot writes the Cb and Cr FIFOs together. An entry written
in cycle t can be read from cycle t+1, so a macro never reads and writes one
address in the same cycle. Read data is valid in the cycle after the read and
is registered by the filter.

The kit provides only a typical timing view of the macro. The flow applies a
10% derate to it, so the 218 ps read clock-to-output is taken as 240 ps.
A figure that rests on the macro model (timing, power, IR drop) is an
estimate and is marked so where it is reported.

4 Clocks and Modes
==================

The block has the two unrelated clocks listed below. Control signals cross
between them through ``sync_2ff`` and ``reset_sync`` wrappers, and the
configuration copy is a qualified crossing (section 6).

==========  ============  ========  ======================  ===============================
Clock       Port          Period    Uncertainty             Domain
==========  ============  ========  ======================  ===============================
core        ``clk``       0.889 ns  25 ps setup, 8 ps hold  every unit except the ring node
ring        ``ring_clk``  4.0 ns    25 ps setup, 8 ps hold  ring node and shadow registers
==========  ============  ========  ======================  ===============================

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1, both
clocks run at 10 ns (100 MHz), and 16 chains run from ``scan_in[15:0]`` to
``scan_out[15:0]``. The ring's flops form one chain and the core's flops the
other fifteen, so no chain mixes clocks and no lockup latch is needed. The two
flops of each ``reset_sync`` are scanned through a mux in front of a plain
scan flop, because the library has no scan flop with an asynchronous reset.
``scan_en`` also drives the test enable of every clock gate.

5 Resets
========

Each domain has an active-low asynchronous reset input, which passes through
one ``reset_sync`` in its domain (asynchronous assertion, release on the
second clock edge). All other flops use the synchronized reset
synchronously. Data registers covered by a valid bit have no reset, and the
pass-through stages and the ring forwarding stage have no reset at all. The
minimum reset lengths are listed below.

==============  ====================  =====================  ===================
Input           Synchronized output   Minimum low time       Condition
==============  ====================  =====================  ===================
``rst_n``       ``core_rst_n``        4 ``clk`` cycles       both clocks running
``ring_rst_n``  ``ring_sync_rst_n``   4 ``ring_clk`` cycles  both clocks running
==============  ====================  =====================  ===================

A flop with a reset is cleared directly by the synchronized reset, so one
clock edge with it low clears the domain, and the 4-cycle minimum leaves
margin over that edge. The other clock must run as well, because the far side
of the commit handshake has to see the line that the reset drives low.

While a domain is in reset, none of its ports accepts or offers a transfer.
``pix_req_ready``, ``res_valid``, ``tex_req_valid`` and ``tex_rtn_credit``
are 0 from the first ``clk`` edge after ``rst_n`` falls until the reset ends.

A core reset alone clears every pixel, probe and result in flight, the commit
acknowledge and ``armed`` (section 6), the pending set and the active
configuration (all zeros). It sets the credits owed to each stream to 128. It
keeps the shadow registers and ``dropped``, and the pass-through keeps
streaming. ``rst_n`` is also the reset of the shader's and the L1's sides of
the ports, so after it the L1 holds no credits and no outstanding returns for
the block and the shader holds no outstanding pixels. ``pix_req_ready`` stays
0 after a core reset and after power-up until a configuration copied after the
reset has become active, so the host must commit again and no pixel is
converted with the cleared set.

A ring reset alone clears the commit request and ``dropped``, and keeps the
shadow registers, the pending set and the active configuration. The shadow
registers have no reset, so a copy that the core makes while a ring reset
acts takes the committed shadow and never a cleared one. The ring
forwarding stage keeps forwarding packets for other nodes.

6 Configuration Crossing and Commit
===================================

Ring writes land in shadow registers in the ring domain. A commit packet
starts a four-phase handshake on two level signals, ``req`` from the ring node
and ``ack`` from the core:

1. The ring node raises ``req`` if the handshake is idle (``req`` and the
   synchronized ``ack`` are both 0).
2. The core, on seeing ``req`` with ``ack`` low, copies the shadow into the
   pending set in one cycle, sets ``pending_valid`` and raises ``ack``.
3. The ring node lowers ``req`` when it sees ``ack``.
4. The core lowers ``ack`` when it sees ``req`` low.

The ring side is busy while ``req`` or its synchronized ``ack`` is 1. Writes
are dropped while the ring side is busy, so the shadow is stable during the
copy.

After a core reset the core copies a request only once it has seen ``req``
low. A third level, ``armed``, is 0 from the core reset until then. A request
that is already 1 when the core's request synchronizer becomes valid (two core
cycles after ``core_rst_n`` rises) is acknowledged without a copy, and the
ring node sets ``dropped`` when ``req`` falls while its synchronized ``armed``
is 0. A ``req`` flop that comes up 1 at power-up, before the ring reset, thus
never activates an unwritten shadow.

Each reset drives only its own domain's lines low. A ring reset in
mid-handshake ends it idle, with or without the copy. A core reset before the
ring node has seen ``ack`` ends it without a copy and with ``dropped`` set, and
a later core reset ends it idle.

The crossings of the handshake are listed below. Each level signal passes a
``sync_2ff`` in the receiving domain. Every crossing is bounded by
``set_max_delay`` with ``-ignore_clock_latency`` and has no hold check.

====================================  ============  ======================  =========
Signal                                Direction     Receiver                Max delay
====================================  ============  ======================  =========
``req`` (``commit_request``)          ring to core  ``u_request_sync``      889 ps
``ack`` (``commit_acknowledge``)      core to ring  ``u_acknowledge_sync``  4 ns
``armed`` (``commit_armed``)          core to ring  ``u_armed_sync``        444 ps
shadow                                ring to core  pending set             889 ps
====================================  ============  ======================  =========

One core period on ``req`` and on the shadow leaves the request synchronizer
its settling time and lets every shadow bit settle before the pending set
loads. ``armed`` rises at least one core period before ``ack`` can rise, and
half a core period on its wire makes it reach its synchronizer first, so the
ring node sees ``armed`` no later than the ``ack`` of a copied request.

The pending set moves to the active registers when every unit reports that
it holds no pixel, probe or result. The units' busy flags are ORed and
registered, and the check starts 4 cycles after ``pending_valid`` rises, so
a beat accepted in the cycle the commit arrived is seen. While ``pending_valid`` is 1, ``pix_req_ready`` is 0, so a commit
drains the block. With full FIFOs the drain takes about 280 core cycles, and
it lasts as long as ``res_ready`` stays 0.

While ``rst_n`` is high, the handshake completes within 12 ring cycles of
the commit packet leaving ``ring_in``. Counting each synchronizer at its
worst case (one extra edge for the phase) and a core response of at most 4
core cycles (3.6 ns, within one ring cycle), ``req`` rises at ring edge 1,
``ack`` is seen at edge 4, ``req`` falls at edge 5 and the low ``ack`` is
seen at edge 8. The bound of 12 leaves 4 ring cycles of margin. The host must
leave 12 ring cycles after a commit before its next write or commit to this
node. A register write or a commit that arrives while the ring side is busy
is dropped and sets the sticky ``dropped`` flag, which the status read
returns and clears.

A request that waits through a core reset is acknowledged at the sixth core
edge after ``rst_n`` rises at the latest, 5.3 ns later and before ring edge 3.
Up to three of these edges release ``core_rst_n``, two make the request
synchronizer valid and one registers ``ack``. ``ack`` is then seen at ring
edge 5, ``req`` falls with ``dropped`` set at edge 6 and the low ``ack`` is
seen at edge 9, within the same bound of 12. The request synchronizer first
samples ``req`` at the third core edge after the rise (the fourth when
``core_rst_n`` is released late), at most 3.6 ns later, so a request raised
one ring cycle or more after the rise is copied.

A second commit that arrives after the first handshake, while the first
pending set still waits for its drain, is acknowledged within the same bound,
and its copy overwrites the waiting set. ``pix_req_ready`` stays 0 from the
first copy until the last set has moved, so no pixel is converted with the
overwritten set, and the bound never depends on the shader or the L1.

7 Arithmetic
============

The arithmetic is bit-exact. The reference model ``model/yuv_model.py`` is the
executable form of this section and decides wherever the text is unclear. All
values are integers. ``>>>`` is an arithmetic shift (floor), ``>>`` is applied
only to non-negative values and ``wrap24`` wraps to 24-bit two's complement.
``clamp(x, lo, hi)`` is ``min(max(x, lo), hi)``, so hi wins when lo > hi.
Positions and steps are S13.10 in 24 bits, filtered values and converted
colors are U10.2 in 12 bits (4096 is 1.0), and coefficients are S3.10 in 14
bits.

7.1 FP32 to fixed point
-----------------------

``fixed(f, scale, frac, width)`` scales an FP32 value by 2^scale and returns
it with ``frac`` fraction bits. Zero, subnormals and NaN give 0, infinity
saturates, and the shift truncates the magnitude before the sign is applied::

    s, e, m = sign, exponent field, mantissa field
    if e == 0 or (e == 255 and m != 0): return 0
    limit = 2**(width - 1) - 1
    mag = limit if e == 255 else min(floor((2**23 + m) * 2**(e - 150 + scale + frac)), limit)
    return -mag if s else mag

7.2 Footprint and probe count
-----------------------------

The pixel's descriptor supplies ``lw``, ``lh``, ``last_level`` and
``depth10``. The luma Jacobian in texels has 8 fraction bits. The chroma
magnitudes are the luma magnitudes shifted right by one, and the steps
below use magnitudes only::

    ax = fixed(dudx, lw, 8, 24)     ay = fixed(dvdx, lh, 8, 24)
    bx = fixed(dudy, lw, 8, 24)     by = fixed(dvdy, lh, 8, 24)
    octagon(p, q) = max(p, q) + (min(p, q) >> 2) + (min(p, q) >> 3)
    la = octagon(|ax|, |ay|)        lb = octagon(|bx|, |by|)
    major = a if la >= lb else b    major_len = max(la, lb)    minor_len = min(la, lb)

Each plane chooses its major axis separately, and the choices can differ only
through truncation. The logarithm of a .8 value is ``log8(0) = -4096`` and
otherwise ``((p - 8) << 8) + (((v << 8) >> p) & 0xFF)`` with
``p = floor(log2(v))``. For each plane::

    lmaj = log8(major_len)
    lmin = max(log8(minor_len), 0)
    dlt  = lmaj - lmin
    N    = 1 if dlt <= 0 else (smallest n in 1..16 with dlt <= LOG2N[n], or 16)
    N    = min(N, clamp(aniso_limit, 1, 16))
    Nc   = min(Nc, Nl)

The chroma count is capped at the luma count before the chroma level of
detail and positions use it. Truncation in ``octagon`` and ``log8`` could
otherwise give the chroma plane one probe more than luma when the two axes
are nearly equal.

7.3 Level of detail
-------------------

For each plane, with ``lod_bias`` sign-extended from 8 bits::

    lod = max(lmin, lmaj - LOG2N[N]) + lod_bias * 16
    lod = clamp(lod, lod_min * 16, lod_max * 16)
    lod = clamp(lod, 0, last_level * 256)

A single-level pixel (``two_levels`` = 0) uses ``L = min((lod + 128) >> 8,
last_level)``, ``L2 = L`` and ``level_frac = 0``. A two-level pixel uses
``L = lod >> 8`` and ``L2 = min(L + 1, last_level)``, and its ``level_frac``
is the low 8 bits of the luma plane's lod, used for both planes.

7.4 Probe positions
-------------------

Positions are computed at level L of each plane, with ``(sx, sy) = (lw, lh)``
for luma and ``(lw - 1, lh - 1)`` for chroma. ``(mx, my)`` is
``(dudx, dvdx)`` when the plane's major axis is a and ``(dudy, dvdy)`` when
it is b::

    cs = fixed(u, sx - L, 10, 24)          ct = fixed(v, sy - L, 10, 24)
    dx = fixed(mx, sx - L, 10, 24)         dy = fixed(my, sy - L, 10, 24)
    delta_s = (dx * R2N[N]) >>> 12         delta_t = (dy * R2N[N]) >>> 12
    step_s  = wrap24(2 * delta_s)          step_t  = wrap24(2 * delta_t)
    start_s = wrap24(cs - (N - 1) * delta_s)
    start_t = wrap24(ct - (N - 1) * delta_t)

7.5 Probe sequence
------------------

A pixel makes one pass per level. In the second pass of a two-level pixel,
each plane's positions are shifted right by that plane's ``L2 - L``
(``shift_l``, ``shift_c``, both 0 in the first pass) and its requests use its
``L2``. The suffixes ``_l`` and ``_c`` name the luma and chroma planes.
Chroma probes are spread over the luma probes by a Bresenham step, and a
chroma probe on the same quad as the previous one of the pass is merged::

    passes = 2 if two_levels else 1
    for pass in range(passes):
        acc, j, last = 0, 0, None
        for i in range(Nl):
            advance = i == 0
            if i > 0:
                acc += Nc
                advance = acc >= Nl
                if advance:
                    acc -= Nl
                    j += 1
            luma quad at wrap24(start_l + i * step_l) >>> shift_l
            if advance:
                chroma quad at wrap24(start_c + j * step_c) >>> shift_c
                new_chroma = quad != last
                last = quad
            else:
                new_chroma = 0
            weight = 256 if not two_levels else (level_frac if pass else 256 - level_frac)
            first = pass == 0 and i == 0
            last_probe = pass == passes - 1 and i == Nl - 1

A position ``ps`` gives the quad column and fraction by ``q = ps - 512``,
``x0 = q >>> 10`` and ``fx = (q >>> 2) & 0xFF`` (``pt`` gives ``y0`` and
``fy`` likewise). Each probe makes one luma request, and each probe with
``new_chroma`` also makes one chroma request, which fetches both the Cb and
the Cr quad. Without ``new_chroma`` the chroma fractions in the context entry
are 0. Within a lane, the probes of a pixel are admitted in this order and
pixels follow in lane order.

7.6 Filter and convert
----------------------

Each 10-bit texel field is expanded first. A 10-bit surface uses it as it is.
An 8-bit surface holds its value ``t`` in the low 8 bits and uses
``(t << 2) | (t >> 6)``. With the texels of a quad at (x, y), (x+1, y),
(x, y+1) and (x+1, y+1)::

    top = t00 * (256 - fx) + t10 * fx
    bot = t01 * (256 - fx) + t11 * fx
    bilinear = (top * (256 - fy) + bot * fy) >> 14

Y is the bilinear value of the luma quad at (``fx_l``, ``fy_l``). A probe
with ``new_chroma`` filters the Cb and Cr quads at (``fx_c``, ``fy_c``), and
any other probe reuses the lane's previous Cb and Cr. For each output channel
r (R, G, B) the coefficients ``c[3r]`` to ``c[3r+2]`` are taken as signed
14-bit values, and the 10-bit offset codes are scaled by 4::

    dy  = Y  - 4 * y_offset
    dcb = Cb - 4 * c_offset
    dcr = Cr - 4 * c_offset
    C   = clamp((c[3r] * dy + c[3r+1] * dcb + c[3r+2] * dcr + 512) >>> 10, 0, 4096)

7.7 Accumulate, normalize and round
-----------------------------------

The first probe of a pixel loads ``acc = weight * C`` for each channel and
``wsum = weight``, and later probes add to both. After the last probe
``N = wsum >> 8``, which equals ``Nl`` because the weights of the two passes
add to 256, and ``X = min((acc * R16[N]) >> 12, 2**24)``. ``X`` is the
channel value in units of 2^-24. Values of ``X`` below 1024 are FP16
subnormals and are used as they are. Larger values are rounded to nearest
even::

    p    = floor(log2(X))                    # 10 to 24
    e    = p - 9
    mant = (X >> (p - 10)) & 0x3FF
    rem  = X & ((1 << (p - 10)) - 1)
    half = 1 << (p - 11)                     # rem is 0 when p == 10
    if rem > half or (rem == half and mant & 1):
        mant += 1
        if mant == 1024:
            mant, e = 0, e + 1
    fp16 = (e << 10) | mant

The result is ``{alpha, B, G, R}``, with alpha from the active configuration.

7.8 Lookup tables
-----------------

The three tables are indexed by the probe count n from 1 to 16. LOG2N is
floor(256 log2 n), R2N is round(2048 / n) and R16 is round(65536 / n)::

    LOG2N = 0 256 405 512 594 661 718 768 811 850 885 917 947 974 1000 1024
    R2N   = 2048 1024 683 512 410 341 293 256 228 205 186 171 158 146 137 128
    R16   = 65536 32768 21845 16384 13107 10923 9362 8192 7282 6554 5958
            5461 5041 4681 4369 4096

7.9 Texture content of the testbench
------------------------------------

The testbench's L1 model and the reference model fill each surface from a
hash. Component 0 is Y, 1 is Cb and 2 is Cr. A plane's log2 width ``lwp`` is
``lw`` for luma and ``lw - 1`` for chroma, a level is
``max(1, 2**(lwp - level))`` texels wide (the height likewise), and ``x'``
and ``y'`` are the coordinates clamped to the level::

    h  = (x' * 2654435761 + y' * 2246822519 + level * 3266489917
          + desc * 668265263 + component * 374761393) mod 2**32
    h ^= h >> 15
    h  = (h * 2246822519) mod 2**32
    h ^= h >> 13
    texel = h & 0x3FF if depth10 else h & 0xFF

8 Power and Clock Gating
========================

The data registers of each pipeline stage sit behind one ``clock_gate`` (an
``ICGx1_ASAP7_75t_R``) enabled by that stage's valid or load condition.
Valid bits, counters, state machines and synchronizers may run on the free
clock. Flops and clock buffers are RVT, and LVT and SLVT cells are used for
timing repair.

Standard-cell power is measured at the typical corner on the routed netlist
with extracted parasitics, using the activity of the testbench run for each
load. The pass-through is quiet in all three loads, which are listed below.

=======  ===============================================  ===========  ================
Load     Workload (run)                                   Limit        Measured
=======  ===============================================  ===========  ================
full     4:1 anisotropic bilinear pixels back to back,    reference    54.25 mW (R10)
         one level, LOD 0 (``workload_full``)
partial  the same pixels at one per 8 cycles              40% of full  38.9% (R10)
         (``partial_load``)
idle     clocks running, no requests (``idle``)           15% of full  14.8% (R10)
=======  ===============================================  ===========  ================

At least 90% of flops must be behind a clock gate, and SLVT cells must be at
most 28% of cells. Macro power is not part of these ratios. The measured
figures are standard-cell power at TT on R10's final block with its extracted
parasitics (``make load-power``), and the integration notes give the split
of each load and the SRAM estimate.

9 Floorplan
===========

The outline is a 1.5:1 rectangle with its long edges east and west, sized for
52% starting utilization (cells and macros over the core area). The RTL was
frozen at commit 3d4028c, and the outline with it, at the size that the flow
gave the frozen netlist at 52% (run R06). The RTL was changed once after
the freeze, at commit 7ce1079 (run R11), because the sign-off ``rtl`` check
could not match 78 registers of R10's block to the RTL where synthesis had
removed constant flops and moved a table lookup ahead of its register, and
the RTL now holds the same flops as the netlist with its function, latency
and ports unchanged. Section 10.5 derives the first estimate, which the cell
count overran.

=============  ===============================  ==========
Box            Corners (um)                     Area (um2)
=============  ===============================  ==========
die            0, 0 to 175.293, 260.780         45,713
core           2.16, 2.16 to 173.124, 258.390   43,806
=============  ===============================  ==========

A change to the frozen RTL is made as an ECO on the frozen database, with the
RTL change as a patch beside it, so that the committed RTL and scripts still
rebuild the frozen design.

The core is divided into the four horizontal bands listed below from north to
south. The heights are first estimates, and the first placement of the
synthesized netlist measures each band's local utilization before the
outline is frozen.

============  ======  ======================================================
Band          Height  Contents
============  ======  ======================================================
front end     31 um   ring node, pixel input, footprint (west), sequencer
                      and texel request output (east)
lane 0        53 um   four macros at the east end, lane logic running west
lane 1        53 um   as lane 0, mirrored about the band boundary
pass-through  30 um   stage 1 at the east end, stage 2 at the west end,
                      lane 1 logic between them at reduced density
============  ======  ======================================================

Each lane's four macros stand side by side at the east core edge, pins facing
west, with a channel west of each macro for pin escape and hold buffers. A
north-south column of four would be 134 um tall and would not fit a band.
Lane 0's macros sit at the north side of its band and lane 1's at the south
side of its band, which leaves the east edge between them free for the texel
return pins. The macros block M1 to M4, so M5 to M7 remain free over them.

Pins use M4 and M6 on the east and west edges and M5 and M7 on the north and
south edges, at a spacing of two tracks. The port groups are placed as listed
below, with their pin counts at ``LANES`` = 2.

=====  ======================================  =====  ============================
Edge   Ports                                   Pins   Position
=====  ======================================  =====  ============================
west   ``pix_req_*``                           514    front-end band
west   ``res_*``                               162    centred on the lane boundary
west   ``pt_out_*``                            521    pass-through band
east   ``tex_req_*``                           194    front-end band
east   ``tex_rtn_*``                           261    centred on the lane boundary
east   ``pt_in_*``                             521    pass-through band
north  clocks, resets, ``ring_in_*``,          70     whole edge
       ``scan_en``, ``scan_in``
south  ``ring_out_*``, ``scan_out``            65     whole edge
=====  ======================================  =====  ============================

The grid has M1 and M2 rails along the rows, a sparse M5 to M7 ladder where
the current needs it and over the macros' M4 supply stripes, and an M8 and M9
mesh. The block's supply pins are on M9. Signals route on M2 to M7, within
the permitted M1 to M7. Static IR drop must stay within 3% of the supply on
each rail, with each macro counted at 3 mW.

The clock tree starts at ``clk`` on the north edge and is built of BUFx12
at leaf clusters of at most 12 sinks within 30 um. Before the tree is built,
each clock gate of the RTL is cloned so that every clone drives at most 20
flops, and each clone is placed at the centre of its flops. A clone's enable,
test enable and clock are its gate's. The tree then ends at the clones and at
the free-running flops, and a gated flop sits one gate delay below the leaf
level with no buffers of its own, so that gated and free branches differ by
that delay alone. Before the tree, the flow gives every gate's clock pin a
latency of -100 ps, the gate delay measured on the first tree, so that
placement repairs the enable paths against the clock they will see. The SRAM
clock pins are left out of the tree builder's view, which would give them a
tree of their own, and each is joined to the nearest leaf that drives
registers. Clock wires are estimated with the RC of M5.

The port registers must lie within 5% of the period (44 ps) of the mean
register arrival at every corner. After routing, the ECO stage moves each
port register that is more than 35 ps off the mean onto a leaf of its own
gate family (the clones that share its enable) within 40 um that lies
nearer the mean.

10 Derived Sizes and Margins
============================

10.1 Stage budget
-----------------

The logic available in one stage at SS is derived below. The derate is 5% of
the data path (clock-to-output plus logic).

=======================================  ====
Item                                     ps
=======================================  ====
clock period                             889
setup uncertainty                        -25
OCV derate on the data path              -39
clock variation past the common point    -12
scan flop clock-to-output (RVT)          -97
scan flop setup                          -38
logic per stage                          678
=======================================  ====

The RTL is pipelined for 0.68 ns of logic per stage (about 25 simple gate
levels). LVT flops raise it to about 0.71 ns. A 16 x 16 multiplier takes
about two stages, and a 24-bit add fits in one.

10.2 Port paths
---------------

Each port path has one flop near its pin. The time left inside the block after
the external delay and the setup uncertainty is listed below.

=============================  ==============  ===========
Interface                      External delay  Left inside
=============================  ==============  ===========
``pix_req_*``, ``res_*``       360 ps          504 ps
``tex_req_*``, ``pt_*``        400 ps          464 ps
``tex_rtn_*``                  440 ps          424 ps
``ring_in_*``, ``ring_out_*``  1.6 ns          2.375 ns
=============================  ==============  ===========

``res_ready`` and ``tex_req_ready`` drive the hold select of 160 and 192
output bits and their skid entries. Their registers are placed within 20 um
of the pins so that the buffered select fits in the time left.

10.3 FIFO depth
---------------

A luma FIFO entry is reserved when the sequencer admits a probe and freed when
the lane starts it, and the L1 holds at most one credit per free entry. At one
probe per cycle a lane keeps its full rate while this loop is at most 128
cycles. The loop is the L1's latency plus about 6 cycles in the block (slot
queue, texel request register, return register, FIFO write, the
read-after-write cycle and the read). The L1's latency is counted from the
``clk`` edge that transfers a request to the edge at which its return slot is
taken. A lane therefore keeps full rate with an L1 latency of up to about 120
cycles, and beyond that its rate falls to 128 divided by the loop. Against the
100-cycle L1 model of the ``iso_quads`` run this leaves about 20 cycles of
margin. The chroma and context FIFOs run the same loop at the same or a lower
rate.

10.4 Result buffer
------------------

A result entry is reserved when the lane starts a pixel's first probe and
freed when the pixel leaves in a result beat. Reserving at admission instead
would hold each entry for the whole L1 loop. An isotropic pixel holds its
entry for about 21 cycles, from the start of its probe until it leaves the
buffer, so a lane needs 21 entries for each pixel that it starts per cycle. A
single lane starts one pixel per cycle, its own probe rate. With two or three
lanes the texel ports limit the block to 1.5 isotropic pixels per cycle (three
slots per cycle, two per pixel). The entries per lane (``result_entries()`` in
``yuv_pkg``) follow as listed below.

===========  ==========================  ==============  =======
``LANES``    Pixel starts per lane       Entries needed  Entries
             per cycle                   (21 x rate)
===========  ==========================  ==============  =======
1            1                           21              24
2            0.75                        15.75           16
3            0.5                         10.5            16
===========  ==========================  ==============  =======

At ``LANES`` = 2 the 16 entries allow 16 / 21 = 0.76 pixels per cycle per
lane, just above the ports' rate, and the limit of 3.0 cycles per quad (2/3
of a pixel per cycle per lane) needs only 14. The pointer and count widths of
the buffer follow from its number of entries.

10.5 Outline
------------

The first plan derived the outline from the first cell estimate:

==================================  ==================
Item                                Value
==================================  ==================
cells, 51,000 at 0.139 um2          7,100 um2
macros, 8 at 8.36 x 33.6 um         2,250 um2
core area at 52%                    17,980 um2
core at 1.5:1                       109.5 x 164.2 um
outline with core margin            about 112 x 168 um
==================================  ==================

With the corrected plan the outline follows from the frozen netlist instead.
Its 144,387 cells and the eight macros take 21,470 um2 (scan flops included),
and 52% starting utilization at 1.5:1 gives a core of 170.964 x 256.230 um and
a die of 175.293 x 260.780 um (45,713 um2, run R06). The die is frozen with the
RTL, and sign-off holds its area to at most 45,713 um2 (goal
``die_area_um2``). The bands keep the heights of the first plan in proportion
(``FLOORPLAN_BANDS`` in ``flow/config.mk``).

10.6 Pins and pass-through tracks
---------------------------------

Two-track pin spacing gives 10.4 pins per um on M4 (48 nm pitch) and 7.8 on
M6 (64 nm pitch), 18.2 pins per um together, and the same on M5 and M7. The
1,197 west pins need 66 um of the 168 um edge, the 976 east pins 54 um, and
the north and south groups about 4 um each of 112 um. The 521 pass-through
pins need 28.6 um of each long edge, within the 30 um band, split as about
298 on M4 and 223 on M6. Both layers run east-west, so
the bus crosses the band in straight wires and takes about 48% of the band's
625 M4 tracks and 468 M6 tracks. The 514 pixel request pins need 28 um of the
31 um front-end band, which sets that band's minimum height.

11 Throughput
=============

The testbench measures the two figures below at ``LANES`` = 2, over the
steady-state window of its run. An isotropic quad is two request beats.

====================  ========================================  ======
Figure                Definition                                Limit
====================  ========================================  ======
``probe_rate_pct``    luma probes retired per lane per cycle    >= 95
                      at full load, in percent
``iso_quad_cycles``   cycles per 2x2 quad of isotropic          <= 3.0
                      bilinear pixels
====================  ========================================  ======

A 4:1 pixel at LOD 0 makes 4 luma probes and 2 chroma probes, because its
chroma minor axis is clamped to one texel. At full rate the two lanes need 2
luma slots and 1 chroma slot per cycle, which fills each three-slot texel
request and return beat. An isotropic quad needs 8 slots (one luma and one
chroma per pixel), so the three-slot texel ports take at least 2.7 cycles per
quad against the limit of 3.0, and the packer must fill nearly every slot.
It serves both luma streams in each cycle they have a slot and gives the
third slot to a chroma stream in round-robin order. Both chroma streams may
go when a luma stream is empty.

12 Verification
===============

The self-checking testbench drives the ports and compares each result beat
with the reference model. Its L1 model serves texel requests from the hash in
section 7.9 and asserts the return rules (credits, one slot per stream per
beat, order per stream). Its runs are listed below.

A run can hold more than one part, each starting from its own power-up.
The bench is built with ``LANES`` = 2. A build with ``LANES`` = 1
(``scripts/one_lane_bench.sh``) runs ``iso_quads_one_lane``, isotropic quads
with a 1-cycle L1, which must take 4.0 cycles per quad within 3%.

==============================================================  ==========================================================
Run                                                             Content
==============================================================  ==========================================================
``workload_full``                                               full load, prints ``probe_rate_pct``, activity for full power
``iso_quads``                                                   isotropic quads with a 100-cycle L1, prints ``iso_quad_cycles``
``partial_load``                                                partial load, activity for partial power
``idle``                                                        clocks running and no requests, activity for idle power
``random_traffic``                                              random back-pressure on ``res_ready`` and ``tex_req_ready``
``pass_through``                                                pass-through streaming, two-cycle latency on each beat
``levels_depths``                                               8-bit and 10-bit surfaces, 16 probes x 2 levels, LOD clamps
``reset_alone,core_reset_config``                               each reset alone in mid-traffic, then a commit and a
                                                                pixel offered at once, then no beat accepted for 600
                                                                cycles after power-up or a core reset without a commit
``reset_core_first,reset_ring_first,reset_overlap,reset_min``   from a random power-up state with the ring node's
                                                                request at 1, the core reset 600 cycles before the ring
                                                                reset, after it and overlapping it, with no commit and
                                                                with a commit taken during the core reset, then
                                                                minimum-length resets, alone and together, in each
                                                                phase of the commit handshake
``commit_in_flight,commit_overwrite``                           commit with pixels in flight and ``res_ready`` low, then
                                                                three commits 12 ring cycles apart while the first
                                                                waits and the first set written again without a
                                                                commit, nothing dropped and later pixels on the last
                                                                committed set
``commit_race,ring_reset_commit``                               single beats offered at steps across the commit
                                                                crossing, then a minimum ring reset stepped across a
                                                                second commit's handshake, which must leave the first or
                                                                the second set active, never a cleared or mixed one
``credit_overrun``                                              one slot per stream sent without a credit into full
                                                                FIFOs, which must be discarded, then a core reset
==============================================================  ==========================================================

The sign-off command checks the testbench, equivalence, clock-domain
crossings, timing, the physical checks and static IR drop. The project's own
checks cover the remaining targets, listed below.

================================  ==========  ================  =====
Check                             Limit       Measured          Run
================================  ==========  ================  =====
placed utilization                52%         52.9%             R06
partial power over full power     <= 40%      37.9%             R06 GRT
idle power over full power        <= 15%      13.4%             R06 GRT
SLVT share of cells               <= 28%      2.2%              R06 GRT
gated share of flops              >= 90%      97.6%             R06 GRT
scan shift through all 16 chains  pass        pass              R06 GRT
four-state reset simulation       pass        pass              3d4028c
================================  ==========  ================  =====

The power ratios of R06 use parasitics estimated from placement on the
globally routed database, with the clock tree, so they are repeated on the
routed block with extracted parasitics.
The four-state simulation (Icarus) checks that no control output is unknown
after reset, once with both resets together and once with the core reset 600
cycles before the ring reset. ``pt_out_valid`` and ``ring_out_valid`` have no reset and become
known two cycles after their inputs, so the simulation drives ``pt_in_valid``
and ``ring_in_valid`` to 0 from the start.
