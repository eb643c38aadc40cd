R06 Detailed routing, GDS and the whole sign-off run
=====================================================

1. Run
------

R06's detailed routing restarted from its saved global route
(``5_1_grt.odb``) on 12 threads with the flow of commit 8d35496, then fill,
the final report and the GDS of the ``base`` variant. The ECO stage
(``flow/scripts/eco.tcl``, commits 9d0d7ad to cf0d542) followed, and
``signoff run`` ran whole on the ``base`` variant's database and GDS while
the ECO's router was working.

2. Detailed routing
-------------------

========  ===========  ==========
Pass      Violations   Minutes
========  ===========  ==========
0         38,737       35
1         4,765        48
2         3,145        about 25
3         102          about 6
4         0
========  ===========  ==========

Routing took 2 h 5 min including pin access, with the router holding up to
46 GB (24 GB of swap on the machine). The first pass's violations lay on M2
and M3 (end-of-line keep-out, spacing and shorts next to pins).

The final report of ``base`` (OpenRCX, one SPEF for both corners) gave setup
-7.9 ps at SS (TNS -33 ps) and 53 pins over the slew limit, most on the scan
enable's tree. Layout: ``runs/layout_routed.png``.

3. ECO stage
------------

The ECO (port-register moves, clock-pin moves, repair_design, SLVT swaps of
six endpoint registers, setup and hold repair) reached setup +1.9 ps and hold
+8.5 ps in the flow's view, with 316 hold buffers; 2,314 nets were touched.
Its detailed route went over the whole block again, like a first route
(12,421 violations after its first pass), and was stopped by the kernel for
lack of memory in its second pass, with the sign-off run beside it. So the
block judged below is the one before the ECO, and the ECO's hold repair,
which chased the 10 ps margin from +0.9 ps, is what made the reroute large.

4. Sign-off, whole run
----------------------

``signoff run`` on the ``base`` variant (82 minutes on 3 cores; figures in
``runs/signoff.csv``). Its own lines::

    PASS  lock, size, design, placement, structure, crossings, lvs, equiv,
          grid, bench, parasitics, corners, macros, power, coverage,
          routing, gatesim, drc, mutants, exceptions, constrained, sdc, goals
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 53 pins over; worst u_pass_through/u_stage2_gate/u_icg/SE 0.3785 ns (at most 0.32)
            fail slew/func/TT: 28 pins over; fail slew/func/FF: 43 pins over (the same in shift)
    FAIL  slack        37 of 42 items passed
            fail setup/func/SS: -0.00792 ns (at least 0), u_texel_return/rtn_slot[82]$_DFF_P_/QN to lane[0].u_lane/u_staging/u_cr_ram/u_macro/wdata_in[9]; 11 of 45435 endpoints miss, by 0.03305 ns in all
            fail hold/func/SS: -0.003447 ns (at least 0), ring_in_valid to u_config/u_node/in_valid$_DFF_P_/D; 1 of 45140 endpoints miss
            fail hold/func/TT: -0.002011 ns (at least 0), the same endpoint (the same in shift)
    FAIL  ir           0 of 2 items passed
            fail drop/VSS: 14.787 % (at most 3), 104 mV at lane[1].u_lane/u_staging/u_luma_ram/u_macro (168.916, 66.312)
            fail drop/VDD: 15.923 % (at most 3), 111 mV at lane[1].u_lane/u_staging/u_luma_ram/u_macro (168.916, 65.928)
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.044921 ns (at most 0.04445), lane[1].u_lane/u_staging/u_chroma_credit/credit$_SDFF_PN0_/CLK
            fail slew/func/TT: 308.49 ps (at most 60), lane[1].u_lane/u_convert/offset_valid$_SDFF_PN0_/CLK; 4 of 21791 pins over (the same in shift)
    OPEN  rtl          5 of 6 items passed (the pending tool row)
    figures: power_mw=127.66 setup_slack_ns=-0.00792 hold_slack_ns=-0.003447 wire_length_um=7.9063e+05 cell_area_um2=23150
    SIGNOFF FAIL yuv_sampler (not signed off): 23 passed; failed: ir, slack, clocks, electrical; open: rtl

The drc note: the deck ran on 98 of the die's 486 windows, and 30,141
markers in 18 rules that stock blocks break too were not judged. Every miss
stands in ``signoff/pending`` with its figure.

5. Own checks on the routed database
------------------------------------

On ``base/6_final.odb`` with extracted parasitics: utilization 58.4% and 16
of 16 chains complete (``check_floorplan.py``), SLVT 2.2% and gated flops
97.6% (``netlist_shares.py``), four-state reset pass, scan shift all 16
chains pass, and standard-cell power at TT of 7.97 mW idle, 21.11 mW partial
and 54.44 mW full: 14.6% and 38.8% of full (limits 15% and 40%), all pass.
The clock report at TT gives a register mean of 337.4 ps for ``clk`` and
port-register groups up to 42.5 ps from the mean.

6. Next
-------

- Power grid: denser straps below M6 and more feeds, judged on a placed
  database with the flow's drop analysis before routing (a floorplan change).
- Hold margin only where sign-off needs it, and no ECO that reroutes the
  whole block; the scan enable tree buffered before routing.
