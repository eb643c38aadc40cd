R15 Whole ``make signoff`` of the changed RTL
=============================================

1. Run
------

A clean clone of commit d970efd, with an empty ``build/``, an empty
``HOME`` and no swap, ran ``make signoff NUM_CORES=12 BLOCK_RUN=R15`` from
2026-12-24 17:57 UTC. It built the block from the RTL of R11 with the
footprint adds of this run's commit (section 2), through the final GDS and
the views, and then ran ``signoff run`` beside the own checks.

2. Cause of R14's miss
----------------------

R14 missed setup by 88.5 ps after the tree at the footprint pipes' stage 12
output (``out_pixel``) and stage 11 (``s11``). On R14's synthesized
netlist, timed with no wires at SS, the worst stage 11 path was a chain of
fifteen ``MAJx2`` cells, a ripple carry, for the 36-bit add of the half
step's carry-save pair, and stage 12's start position looked alike. Yosys
had mapped both adds to Kogge-Stone prefix trees, and ABC's delay script
then maps each kept module for its own deepest path and recovers area on
everything shallower. Inside ``footprint_pipe`` both adds fell under that
recovery. R10's synthesis of the same module happened to come out 100 to
150 ps faster, and ABC's ``-D`` target has no effect on this script
(targets of 800, 740 and 680 ps gave the same netlist as 889).

Commit d970efd puts each add in a module of its own
(``footprint_half_step``, ``footprint_start``), with no change to function
or registers. Synthesis alone, no wires, SS:

=====================================  =========  =========
Footprint pipe 1                       R14        R15
=====================================  =========  =========
worst ``out_pixel`` slack              -313.7 ps  +109.0 ps
worst ``s11`` slack                    -262.8 ps  +328.0 ps
logic depth to ``out_pixel``           28         16
cells, whole block                     144,165    147,692
=====================================  =========  =========

Bench (16 of 16 items), coverage (100% of lines and branches) and mutants
(30 of 30, 20 of 20) passed on the change before the run.

3. Flow
-------

=================================  ===========  ===========  ===========
Flow's view (SS)                   R10          R14          R15
=================================  ===========  ===========  ===========
after placement repair, WNS        -3.7 ps      -49.2 ps     +0.1 ps
after the tree's repair, WNS       -29.8 ps     -88.5 ps     +0.8 ps
global route after repair, WNS     not listed   -102.2 ps    +0.2 ps
global route, overflow             0            failed       0
final report, extracted, WNS       +4.6 ps      not reached  -16.5 ps
=================================  ===========  ===========  ===========

The global route's repair added 27 buffers and 459 hold buffers, and its
incremental route passed. The detailed route ran 2 h 15 min on 12 threads
under jemalloc and ended with no violation after 10 passes (35,467 after
the first, 3,594 after the second). With no swap its resident size, read
from ``/proc`` every 10 s, peaked at 44.4 GB, and the router's own count
at 43.4 GB::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 23:49:55, elapsed time = 02:08:14, memory = 5106.21 (MB), peak = 43421.97 (MB)

4. Sign-off
-----------

``build/signoff/duration.txt`` of the run::

    make signoff wall time: 276.7 min (2026-12-24 17:57 to 22:34 UTC)
      base/1_2_yosys                            5.2 min
      base/3_3_place_gp                        14.0 min
      base/4_1_cts                             13.4 min
      base/5_1_grt                             21.1 min
      base/5_2_route                          135.0 min
      base/6_report                             8.6 min
      flow stages together: 217.3 min

(Stages under 4 minutes are left out of this excerpt.) The run ended in
SIGNOFF FAIL, and the target with a non-zero status::

    FAIL  rebuilt      0 of 3 items passed, 2 s
    FAIL  electrical   10 of 13 items passed, 739 s
    FAIL  slack        36 of 42 items passed, 744 s
    PASS  rtl          7 of 7 items passed, 1049 s
    PASS  drc          3 of 3 items passed, 1063 s
    PASS  clocks       16 of 16 items passed, 3061 s
    PASS  faults       7 of 7 items passed, 164 s
    FAIL  record       17 of 20 items passed, 0 s
    SIGNOFF FAIL yuv_sampler (not signed off): 27 passed; failed: slack, electrical, rebuilt, record; not applicable: frozen, antenna, levels

The misses, in sign-off's words::

    fail setup/func/SS: -0.016541 ns (at least 0), u_texel_return/rtn_slot[82]$_DFF_P_/QN to lane[1].u_lane/u_staging/u_cb_ram/u_macro/wdata_in[35]; 4 of 45435 endpoints miss, by 0.03316 ns in all
    fail hold/func/FF: -0.00417 ns (at least 0), pt_in_data[427] to u_pass_through/stage1_data[427]$_DFF_P_/D; 1 of 45140 endpoints miss, by 0.00417 ns in all
    fail hold/shift/SS: -0.022128 ns (at least 0), scan_in[15] to u_ring_reset/meta$_DFF_PN0_/D; 2 of 45142 endpoints miss, by 0.02301 ns in all
    fail slew/func/SS: 2 pins over; worst u_sequencer/g_lane[1].u_lane/_2957_/A 0.3268 ns (at most 0.32), u_sequencer/g_lane[1].u_lane/hold18163/Y 0.326 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[15]

``rebuilt`` compared R10's committed views with R15's, and ``record``
compared R15's figures with R10's in ``runs/signoff.csv``; both follow from
the new block. The setup miss runs from the texel return slots through a
placement buffer with 71 loads, whose net has 71 ps of wire delay, and two
hold buffers of 122 and 132 ps in front of the SRAM's write data. In the
flow's final report the same path missed by the same 16.54 ps, where the
global route's estimate had met it (+0.16 ps). ``scan_in[15]`` reaches the
first flop of the ring reset synchroniser, which the stitching put first in
chain 15, through only a scan mux, since the flow buffers no scan input. The flow's
own final report read that path 20.8 ps short of hold as well, so the
flow's hold repair left it alone; why was not traced.

Of the own checks, utilization (58.4%), the SLVT share (0.44%), gated flops
(97.64%), four-state reset, scan shift (16 of 16 chains), the power ratios
(14.5% idle and 38.6% partial, against 15% and 40%) and the clock report
(port registers within 30.2 ps of the mean at SS, limit 44.5) passed. The
views check failed without judging, because ``check_views.py`` looked for
the constant outputs only in ``signoff/yuv_sampler.toml``, from which they
had moved to ``yuv_sampler.common.toml``. Fixed in commit 8ba2a42, it passes
on R15's views.

With R15's views committed (commit 8e4276c) and the misses of ``slack`` and
``electrical`` on rows of ``signoff/pending``, ``signoff run --record`` ran
again on R15's block from 22:03 UTC, beside the end of the first run::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN yuv_sampler (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, levels, record

Other sign-off figures: IR drop 2.21% (15.5 mV) on the worst rail, power
127.1 mW (73.6 mW of it the SRAMs' estimate), setup +128.3 ps at TT and
+185.4 ps at FF, utilization 58.4%, 147,692 cells after synthesis.

5. Open
-------

- Detailed routing peaked at 44.4 GB resident with no swap, over the 40 GB
  goal. It finished because nothing else ran on the machine.
- Setup at SS, hold in ``func`` and ``shift``, two slew pins and the
  ``scan_in[15]`` port buffer stay open, on rows of ``signoff/pending``.
  The ECO's edits fix the first three in the flow's view (run R18), and the
  route of its 54 nets was not run.
- No scan input gets a port buffer, and the flow's hold repair left the
  path from ``scan_in[15]`` short of hold in its own view. Both need flow
  changes before the next whole run.
