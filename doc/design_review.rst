=========================
yuv_sampler Design Review
=========================

1 Findings
==========

The block plan was checked before design work by working concrete cases
through it. Each finding below has a case that fails under the plan as it
stood, and the specification carries the fix. No fix relaxes a target. The
runs are the testbench runs of the specification, section 12, and the
placement run records in ``runs/``.

R11 to R13 come from a second pass over the plan once the RTL was built.
Their runs failed on the design as it then stood (commit ad9d233) and pass
since the commit crossing was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A result entry reserved at admission is held about 135 cycles, so an
       isotropic quad needs 90 entries per lane for 3.0 cycles (34 with 8).
     - high
     - Reserve at the start of a pixel's first probe, 16 entries per lane
       (24 at ``LANES`` = 1).
     - ``iso_quads``, ``iso_quads_one_lane``
   * - R2
     - Probes 5 and 6 of lane 0 luma return in one beat. The FIFO has one
       write port, so a quad is lost and later entries pair wrongly.
     - high
     - At most one slot per stream in a beat, asserted by the L1 model.
     - ``random_traffic``, ``workload_full``
   * - R3
     - A registered ``res_ready`` is seen a cycle late, so a beat is either
       repeated or the port runs at half rate.
     - high
     - Both ready inputs select the hold path in the same cycle, registers
       within 20 um of the pins.
     - ``random_traffic``, placement run record
   * - R4
     - With a toggle commit, a core reset alone makes the ring drop writes and
       the core copy an uncommitted shadow, and a ring reset alone forces a copy.
     - high
     - Four-phase level handshake, each reset clears only its own line, copy
       into a pending set. After a core reset a request is copied only once
       the core has seen it low.
     - ``reset_min``, ``reset_core_first``, ``reset_alone``
   * - R5
     - A core reset with 70 returns outstanding and 38 credits held leaves the
       L1 166 credits for 128 entries and 70 stale quads.
     - high
     - ``rst_n`` also resets the L1's and the shader's sides of the ports.
     - ``reset_alone``
   * - R6
     - An 8-cycle core reset drops about 12 retired load returns, and a ring
       reset drops packets for downstream nodes.
     - high
     - No reset on the pass-through stages or the ring forwarding stage.
     - ``reset_alone``, ``pass_through``
   * - R7
     - An acknowledge after a full drain takes about 280 core cycles, and
       without bound while ``res_ready`` is low, so ring writes are lost.
     - medium
     - Acknowledge after the copy, move to active on drain, 12-cycle bound.
     - ``commit_in_flight``
   * - R8
     - With 4:1 pixels back to back the footprint must hold three cycles in
       four, which valid bits alone cannot do.
     - medium
     - Elastic front end held by a registered almost-full.
     - ``workload_full``, ``random_traffic``
   * - R9
     - A 45 um lane band holds cells and macros at 72% (free area 75%), while
       a 36 um pass-through band is 9 to 13% full.
     - high
     - Bands of 31, 53, 53 and 30 um, lane 1 logic allowed in the
       pass-through band at reduced density.
     - run R03: bands at 45.6, 58.1, 58.2 and 38.7%
   * - R10
     - The stage budget leaves 678 ps of logic after derate, clock variation,
       scan flop delay and setup, not 760 ps.
     - medium
     - Pipeline to 0.68 ns at RVT (0.71 ns with LVT flops).
     - run R03: placed WNS -4.2 ps at SS with scan flops, clock gates,
       5% OCV and 25 ps uncertainty

   * - R11
     - With ``res_ready`` low for 10 us, a second commit waits behind the
       first pending set for the whole drain. The host's writes 12 ring
       cycles later are dropped, and the next commit activates a mix of two
       sets.
     - high
     - A later commit overwrites a pending set that has not moved. No pixel
       is accepted in between, and the 12-cycle bound holds while ``rst_n``
       is high.
     - ``commit_overwrite``
   * - R12
     - A ring reset with a second commit waiting clears the request and the
       shadow on one edge, while the core's synchronized request stays 1 and
       can copy the cleared shadow.
     - high
     - The shadow registers have no reset, so any copy takes committed
       contents. The host writes every register before the first commit.
     - ``ring_reset_commit``
   * - R13
     - After a core reset alone the active set is cleared and nothing repeats
       the completed commit, so the shader's next pixels are converted with
       zeros.
     - high
     - ``pix_req_ready`` stays 0 after power-up and after a core reset until
       a set copied after it has become active.
     - ``core_reset_config``

2 Checked Without a Finding
===========================

No fault could be shown in the port delays against flop placement, the pin
counts per edge, the pass-through's share of tracks, the macro read path
(218 ps plus the 10% derate), the gated-flop share, the IR drop or the scan
plan. Whether idle power meets its limit could not be shown either way from
the plan, so it rests on the ``idle`` run.
