R11 Register match of the final netlist against the RTL
=======================================================

1. Miss
-------

The sign-off ``rtl`` check compares each register's next-state function in
the final netlist with the RTL's, with register values free. On R10's final
block it failed as it had since R06 (``signoff/pending`` carried it as a tool
row)::

    fail registers: 78 of 22323 registers' next states differ from the RTL:
    lane[0].u_lane.u_convert.accumulator[102], ... and 73 more

Its ``points.txt`` lists 36 registers as ``differs`` (accumulator bits 23 to
25, 50, 51, 75 to 77, 102, 103, 127 to 129, 154, 155 and ``sum_rows`` bits
17, 53 and 89 of ``u_convert`` in both lanes) and 42 as ``unmatched``
(``s6`` bits 265 to 278 and 284 to 288 of both footprint pipes, and
``context_word[60]`` and ``entry[249]`` of both probe lanes). All 929
outputs were proved equal.

2. Two tries with ``[[retimed]]``
---------------------------------

Both ran ``--only rtl`` on R10's final block with an entry added to a copy of
the configuration. Trial 1 named the 86 RTL registers that the check reports
without a partner. Trial 2 named the weight-row and product sign bits, the
``s6`` bits and the four probe-lane bits. Their own lines (reason of the
pending row left out)::

    trial 1:
    OPEN  rtl          5 of 6 items passed, 402 s
            fail registers: 78 of 22323 registers' next states differ from the RTL: ...
            note: no register of [[retimed]] reaches these, so they must be proved:
            u_footprint.g_pipe[0].u_pipe.s6[265], ... and 33 more

    trial 2:
    OPEN  rtl          5 of 6 items passed, 412 s
            fail registers: 64 of 22281 registers' next states differ from the RTL: ...
            note: 128 registers of the RTL have no partner: ...
            note: 64 registers of the final netlist have no partner: ...

Trial 2 kept the 36 ``differs`` and moved the 28 ``unmatched`` registers on to
``s7`` (13 bits a pipe) and ``probe_context`` (one bit a lane). Listing registers does not help where the RTL
holds a flop that the netlist replaced by a constant.

3. Cause
--------

R10's synthesized netlist (``1_2_yosys.v``) shows three groups. Each constant
below was proved on the RTL with Yosys ``sat``, with register values free
but for the one bit named.

- ``convert_accumulate``: the accumulators' carry-save inputs take a tie-high
  cell for bits 25:23 of each weighted sum row and a tie-low cell for bits
  25:24, 4 and 2:0 of each weighted carry row, and the row sums take ties for
  bit 27 of each product sum row (set) and bits 5 and 3:0 of each product
  carry row (clear). These are the Booth sign-extension constants after the
  3:2 levels. The product bits are constant for any coefficient and colour.
  The weighted bits are constant only because the weight's top Booth digit
  is never negative (weight at most 256), and bit 14 of ``sum_weight`` and
  ``total_weight``, which holds it, has no flop either. With that bit free,
  ``sat`` finds a weight for which bit 23 clears. The RTL's accumulators and
  row sums read flops that may hold any value, while the netlist's read
  ties, and this gives the 36 ``differs``.
- ``footprint_pipe``: eleven flops ``cap_log[0..10]`` (``$_SDFF_PP0_``) on
  ``stage_clk[5]`` hold ``log2n`` of the next luma count. Synthesis moved
  the table ahead of the stage-5 register, and ``s6.lod[1]`` and
  ``s6.count[1]`` read it (19 bits a pipe, 38 ``unmatched``).
- ``out_pixel.position`` of each footprint pipe is loaded with the constant
  ``POSITION`` in the RTL, and the netlist has no flop for it. The
  sequencer's lane pixel position then becomes the select of the pixel
  multiplexer, which ``entry[0]`` (named ``context_word[60]``) and
  ``entry[1]`` (``entry[249]``) load (4 ``unmatched``).

Trial 2 took the top weight-row bits for merged sign bits. The netlist
shows ties for all of them and no merged flop, and the ``cap_log`` flops are
on the stage-5 clock.

4. Change
---------

The RTL now holds the flops that synthesis keeps (commit 7ce1079). Function,
latency and ports are unchanged, and every removed bit is either a constant
for every input or, for ``cap_log``, loaded in the same cycle as the count
it is taken from.

=====================  ==============================================================
File                   Change
=====================  ==============================================================
convert_accumulate.sv  ``product_y``, ``product_cb`` and ``product_cr`` hold 50 of 56
                       bits per row pair and ``weight_rows`` 43 of 52. The constants
                       are put back where the pairs are read (``expand_product``,
                       ``expand_weighted``). The weight digits hold 4 negative bits,
                       and the top one reads 0.
footprint_pipe.sv      ``cap_log`` (11 bits) is loaded with ``log2n`` of the luma
                       count on ``stage_clk[5]``, beside ``s5``, and stage 6 reads
                       it. The output register holds every field of the pixel but
                       the position, which is assigned the constant.
=====================  ==============================================================

5. Results
----------

Bench, coverage and mutants (``make bench`` on 3 cores, 5 min 23 s),
``make model-test`` and ``make four-state`` on the changed RTL:

=====================  =====================================================
Check                  Result
=====================  =====================================================
bench                  16 of 16 items pass
coverage               lines 886 of 886, branches 279 of 279 (100%, 100%)
mutants                30 of 30 and 20 of 20 caught (one control mutant
                       proved equivalent and replaced)
model-test             93 passed
four-state             pass, no control output unknown after reset
=====================  =====================================================

``make synth NUM_CORES=3`` took 6 min 48 s. The ``rtl`` check then ran on
the synthesized database (``1_synth.odb``, after the scan swap) through a
copy of the configuration, and for comparison on a copy of R10's
``1_synth.odb``, both ``-j 2``. R10's synthesized database fails exactly as
its final block did, with the same 78 registers::

    FAIL  rtl          5 of 6 items passed, 535 s
            fail registers: 78 of 22331 registers' next states differ from the RTL: ...

and the new synthesis passes with no ``[[retimed]]`` entry::

    PASS  rtl          7 of 7 items passed, 659 s
            note: compared only with scan_en = 0
            note: not a full proof: 26 of 67871 compare points rest on 20000
            random cycles (lane[0].u_lane.u_convert.merge_two[8], ... and 23 more)

Its items: 929 of 929 outputs proved, 22,134 of 22,160 registers' next
states proved, clocks, resets and 1,168 macro inputs proved, and no
difference in 64 random runs of 20,000 cycles.

On the same copy of the configuration, ``--only size,gatesim`` passed
(``size`` 2 of 2, ``gatesim`` 24 of 24 items: every bench run on
``1_2_yosys.v`` and on the scan-swapped database, from three random starts
and from all ones).

The table compares the two syntheses.

=======================  ============  ============
Figure                   R10           R11
=======================  ============  ============
cells                    144,387       144,165
cell area (um2)          21,469.99     21,431.26
flops swapped to scan    21,795        21,787
rtl check, registers     78 fail       pass
=======================  ============  ============

The eight fewer flops are bit 0 of the luma and chroma start positions in
each pipe's output register. No probe lane reads them, and synthesis now
drops them.

6. Not checked
--------------

- No floorplan, placement or later stage ran on the new netlist. The
  committed configuration still judges R10's final block, which is older
  than the RTL, so the pending ``rtl`` row stays until a whole run passes on
  a new final block. Timing, IR drop and the outline's utilization are not
  known for it.
- The change was not made as an ECO on the frozen database. The committed
  RTL no longer rebuilds R10's netlist.
- 85 RTL registers still have no partner in the netlist: the low
  ``scale_rows`` bits, two bits of each ``column_*`` register of the
  filters, eight ``s10`` bits a pipe, bit 0 of the start positions in the
  footprint output, the probe-lane queues and the stepping registers, and
  ``luma_pointer`` of the packer. They are constant or reach no output, and
  fail nothing.
