R01 First synthesis and the lane count
======================================

1. Run
------

The whole RTL at ``LANES`` = 2 was synthesized by the ORFS flow (``flow/config.mk``) at the
slow corner with a 0.889 ns clock, RVT first and LVT and SLVT allowed, no adder map, Yosys
run with ``-noabc`` and ABC's speed script afterwards, and ``SYNTH_HIERARCHICAL`` = 1 so that
every cell keeps its unit's instance path. The same RTL was then synthesized flat
(``SYNTH_HIERARCHICAL`` = 0), which is run R02. The counts come from ``synth_stat.txt``
through ``scripts/unit_cells.py``.

2. Cells by unit
----------------

The hierarchical netlist holds the counts below. Staging area includes its four SRAMs
(275 um2 each).

============================  ========  =======  ==========  ==================
Unit                          Cells     Flops    Area (um2)  Estimate (cells)
============================  ========  =======  ==========  ==================
``u_footprint``                 48,328    4,358     5,882.2      6,000
``lane[0..1].u_convert``        58,142    4,086     7,739.1
``lane[0..1].u_filter``         20,616    1,730     2,788.0     34,000 (lanes)
``lane[0..1].u_staging``         3,075      670     2,627.2
``u_sequencer``                 12,224    2,224     1,598.9      4,000
``u_result_port``                7,075    2,759     1,254.4
``u_pixel_port``                 3,731    1,540       636.1      3,000 (with staging)
``u_texel_return``                 511      253        85.6
``u_pass_through``               2,086    1,042       349.9      2,500
``u_config`` and resets          2,460      997       383.5      1,500
Total                          158,250   19,659    23,345.3     51,000
============================  ========  =======  ==========  ==================

Buffers and tie cells are 15,095 of the total, so the logic cells are about 143,000.
SLVT cells were 41% of the total, which is over the specification's 28%.

3. Diagnosis
------------

The count is 3.1 times the specification's estimate of 51,000. The excess is arithmetic
that the reference model makes bit-exact, not padding:

* each footprint pipe converts twelve FP32 values to fixed point and computes four
  24 x 12 bit products and four start positions per pixel, at one request beat per cycle
  (about 10,000 cells of multipliers and 6,800 of converters across both pipes),
* each lane's conversion holds nine 13 x 14 bit matrix products, three weight products and
  three 26 x 17 bit normalization products, pipelined to the 0.68 ns stage budget with
  carry-save registers between stages (about 2,000 flops a lane),
* the ports and queues hold 512-bit beats in full (input flops plus a two-entry skid).

The flops alone (19,659) are 39% of the estimated total. Reaching 51,000 would need a
change of the arithmetic in the model, for example narrower positions or a shared
normalization, which is an architecture change with its own review.

4. Lane count
-------------

``LANES`` = 1 would come nearest 51,000 cells (about 115,000 by the table). It cannot meet
the specification's isotropic rate: with one lane a 2x2 quad of isotropic pixels takes four
probe cycles, against a limit of 3.0 (``iso_quad_cycles`` is 2.67 at two lanes in the bench
run of commit 291553f, and the sequencer's unit bench measured 4.0 at one lane). ``LANES``
= 2 is kept.

5. Decision
-----------

The block keeps two lanes and the present arithmetic. Synthesis moves to a flat netlist
(R02), which removes the hierarchy boundaries that blocked constant propagation and sizing
across units. The size against the estimate stays an open item in ``signoff/pending``.
