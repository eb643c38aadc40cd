R08 Denser power grid, margins and a new run to detailed routing
================================================================

1. Why
------

R06's whole sign-off failed static drop by a factor of five (15.9% on VDD,
14.8% on VSS, limit 3%), worst on lane 1's luma SRAM. Its voltage and
current files (``ir/VDD.voltage.csv``, ``ir/VDD.current.csv`` of that run)
show where the drop comes from:

- the eight SRAMs draw 9.2 mW each in sign-off (Liberty's 6.2 mW plus the
  locked 3.0 mW), 74 of the block's 128 mW, in 2% of its area;
- sign-off hangs each SRAM's current on one node at its centre, joined to the
  M4 supply bars of the SRAM;
- from there the current ran up to 16 um along the 0.12 um M5 straps of the
  SRAM grid to the two core M6 straps that cross each SRAM, then through
  single M6 to M7 vias (11.2 mA in the worst) to M7, M8 and the M9 feed
  straps at a 21.6 um pitch.

Outside the SRAM rows the cells saw 1 to 3% (map of R06's cell voltages in
10 um bins); by the SRAM rows 9 to 16%.

2. Grid study
-------------

``flow/scripts/grid_study.tcl`` (``make grid-study``) rebuilds a grid on a
placed database, sets each instance's power from a sign-off run's
``power/instances.tsv`` (SRAMs with the locked 3.0 mW added) and runs
OpenROAD's static analysis fed over the M9 pins, with the platform's sheet
resistances (M8 and M9 taking M7's). On R06's placement with R06's power,
the R06 grid read 15.8% (sign-off: 15.9%), so the study tracks sign-off's
figure. Variants on the same placement, VDD:

==========================================================  ========
Grid                                                        Drop
==========================================================  ========
R06: core M5 10.8, M6 to M9 21.6 um; SRAM grid M5 only      15.8%
SRAM grid M5 + M6 (2.16 um) + M7 (2.7 um), core as R06      3.8%
core M8, M9 at 10.8 um, SRAM grid as above                  3.3%
core M6 to M9 at 10.8 um, no SRAM grid above M5             3.1%
core M7 to M9 at 10.8 um, SRAM grid as above                2.7%
core M5, M6 at 5.4, M7 to M9 at 10.8 um, no SRAM grid       1.8%
core M6 to M9 at 10.8 um, SRAM grid M6 4.32, M7 5.4 um      1.7%
core M6, M7 at 10.8, M8, M9 at 21.6, SRAM grid as above     3.4%
==========================================================  ========

The committed grid (``flow/scripts/pdn.tcl``, commit c34d304) is the row at
1.7%: core M6 to M9 at 10.8 um, and over each SRAM its own M6
straps at 4.32 um and M7 straps at 5.4 um, joined to the core's M7 and M8.
It puts 1.7% on VDD and 1.6% on VSS on R06's placement, and 1.5% and 1.5%
on R08's placement (R06's power, matched by instance name, so R08's new
repair buffers carry none). These are estimates; sign-off has not judged
the new grid.

3. Other changes
----------------

- Global route derates M2 to 0.4 and M3 to 0.45 (``grt_pre.tcl``). At 0.5
  on M2 the incremental route after the timing repair overflowed by one
  track on a few gcells by the pixel port's west pins, so the first R08
  global route stopped (GRT-0232); 0.4 routed.
- Hold margin: 15 ps took 15,659 hold buffers in R08's first tree (R06:
  8,457 at 10 ps) and left the 15 chain heads' scan_in paths 22 ps short,
  which one more repair pass on that database mended with 144 buffers. The
  tree was rebuilt at 10 ps. The ECO repairs hold at 6 ps and setup at 5 ps.
- Slew margin 20% in every repair_design (R06's scan enable tree reached
  378 ps after extraction, limit 320).
- Port clocks (``port_clocks.tcl``): a leaf is a net that drives registers
  and no tree buffer. Four registers with slow clock pins moved onto leaves
  after the tree (R06: one hung on an upper net took 308 ps at TT).

4. Results so far
-----------------

Flow of commit 789017f, 12 threads, from synthesis:

===================  ==========  ================================================
Stage                Minutes     Result
===================  ==========  ================================================
synthesis, scan      5           144,379 cells (same netlist as R06)
floorplan            4           new grid, no PDN error
placement, repair    27          setup +0.04 ns after repair
tree (10 ps hold)    17          setup -29.6 ps, hold +9.6 ps, 11,272 hold buffers
global route         26          no overflow, setup -5.7 ps (R06: -20.9), hold +10.0 ps
===================  ==========  ================================================

Global-route demand (R06 in brackets): M2 343,029 (393,823), M3 487,860
(582,262), M4 267,004, M5 195,678, M6 65,062, M7 20,295.

5. Detailed routing
-------------------

Started from R08's global route on 12 threads (ORFS ``route``), peak 48.9 GB
with 1 GB of swap. Passes (R06 in brackets):

========  ================  ==========
Pass      Violations        Minutes
========  ================  ==========
0         18,974 (38,737)   33 (35)
1         2,252 (4,765)     65 (48)
2         1,278 (3,145)     25
3         39 (102)          10
4, 5      7, 7              3
6         0                 4
========  ================  ==========

Pin access took 6 minutes before pass 0. Detailed routing ended with no
violation after its sixth pass (stubborn tiles), 2 h 30 min in all against
R06's 2 h 7 min: fewer violations in every pass, but a slower second pass.
``5_route.odb`` was written; the final report, fill, GDS, ECO and sign-off
did not run in this session.
