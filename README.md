# yuv_sampler

`yuv_sampler` is the anisotropic 4:2:0 YUV sampler of a GPU texture unit, built as one flat
ASAP7 block with eight 128x64 two-port SRAMs for 1.125 GHz (0.889 ns at SS, 0.63 V, 100 C).
Each of its two lanes takes one pixel of an 8- or 10-bit semi-planar surface, walks up to 16
anisotropic probes in the luma and chroma planes, filters them bilinearly, converts them to RGB
with a programmable matrix and returns the weighted average as RGBA FP16. A configuration ring on
its own 250 MHz clock loads descriptors and coefficients, and a 521-bit load-return bus passes
through the block in exactly two register stages.

![ECO block of run R24 (R24+ECO, the block that sign-off judges), standard cells coloured by unit, with the SRAMs and pins](runs/layout_units.png)

The block is not signed off, and release 1.0 has not been made.

- Run R24 (`runs/r24_make_signoff.rst`), a `make signoff NUM_CORES=12 BLOCK_RUN=R24` from a
  clean checkout of commit bd24e6f, built the final block with the new route schedule inside
  the route stage: four passes (35,310, 274, 1 and 0 violations) in 2 h 12 min at a 24.7 GB
  peak, with no antenna violation. Sign-off's `slack` and `electrical` checks alone on that
  block passed setup in both modes at every corner (+11.42 ps) and every slew item, so R20's
  slew miss is gone, but hold fails on one scan path into lane 1's result buffer, -23.6 ps at
  FF and -8.9 ps at TT, on 7 endpoints at FF, in `func` and `shift`. The cause is the order
  in `grt_post.tcl`: its last repair, a slew repair at a 35% margin, inserted 179 buffers
  after the last timing repair (section 3 of the record).
- From commit bb4efc0 sign-off judges the ECO block (variant `eco`), which `make signoff` now
  builds from the final block. The ECO on R24's final block raised hold from -23.62 to
  +7.01 ps in the flow's view (108 hold buffers, 5 threshold swaps, 110 cells added, 5
  resized, none moved, 407 nets to route) and kept setup at +11.42 ps; the pass-through
  inputs went from +6.62 to +7.42 ps at FF.
- The ECO's detailed route connected its 720 nets (407 changed, 313 freed around the new
  cells, every other net held) with no violation in 18 min 35 s at a 22.4 GB peak, and their
  wires went back into the ECO block with no net left without wires and no antenna violation.
  The ECO block's final report (extracted) has +11.63 ps of setup, +1.76 ps of hold and no
  slew, capacitance, setup or hold violation. Sign-off has not judged it yet.
- The last whole sign-off that reached its verdict is still run R15's (`runs/r15_make_signoff.rst`,
  SIGNOFF FAIL with 27 checks passing, and a second `signoff run --record` with its misses on
  pending rows that wrote `runs/signoff.csv`). R20 (`runs/r20_make_signoff.rst`) met every
  timing item of sign-off on its final block and missed only the slew limit on two pins
  (326.5 ps against 320 at SS), but its sign-off had not ended when it was recorded. R22 and
  R23 (`runs/r22_r23_route.rst`) led to the route schedule that R24 used.

A whole `make signoff` took 4 h 37 min in R15; R24's flow to the final block took 4 h 49 min on
a machine on which every stage ran 1.3 to 1.9 times as long as in R20, and the ECO, the views
and one sign-off run with `--record` (about one hour in R20) come after it.

The outline is frozen at a die of 175.293 x 260.780 um (45,713 um2), which the locked limits
hold as a goal, and the planned size is about 145,000 cells, corrected at freeze from the first
estimate of 51,000 (section 2 of the specification and run R01 give why). R15's synthesis has
147,692 cells: the footprint pipes' stage 11 and 12 adds became modules of their own, because
ABC had mapped them as ripple carries inside the pipe's module, which cost R14 88.5 ps after
the tree (R15, section 2).

## Targets and results

Each figure names the run that made it. Run records are in `runs/` and the run table in
`runs/run_table.rst`. Rows that name R20 come from `make signoff` of commit 20dcf39 (run
R20) on its final block with its extracted parasitics, from the sign-off checks and own checks
that had ended when this README was written. Rows that name R24 come from `make signoff` of
commit bd24e6f (run R24) and the ECO on its final block at commit bb4efc0. Those marked "final
block" are sign-off's `slack` and `electrical` checks alone on R24's final block (`signoff run
signoff/yuv_sampler.toml -D variant=base --only slack,electrical`, SIGNOFF FAIL on hold), the
others the flow's own reports. The others are R15's (`make signoff` of commit d970efd), whose
sign-off ran whole.

| Target | Limit | Result | Run |
|---|---|---|---|
| Probe rate, full load (`probe_rate_pct`) | at least 95 | 100 | R15, bench `workload_full` |
| Isotropic quad (`iso_quad_cycles`) | at most 3.0 | 2.66 | R15, bench `iso_quads` |
| Bench runs on RTL | all pass | 16 of 16 items | R15 |
| Design faults caught (`[[fault]]`) | all | 7 of 7 | R15 |
| Line and branch coverage | 90% | 100% and 100% | R15 |
| Mutants caught | 85% and 70% | 100% (30 of 30) and 100% (20 of 20) | R15 |
| Standard cells (`cells`) | about 145,000, the plan corrected at freeze (first estimate 51,000); sign-off allows 1.5 times | 147,700 (`size` passes in R20) | R20 and R24 synthesis |
| Die area (`die_area_um2`) | at most 45,713 um2, the frozen outline | 45,713 um2 (175.293 x 260.780 um) | R15 |
| Setup, sign-off (SS, TT, FF) | no violation | pass in `func` and `shift` at every corner on R24's final block, +11.42 ps (R20: pass, R15: -16.5 ps at SS) | R24, final block |
| Hold, sign-off, `func` | no violation | R24's final block: -23.6 ps at FF and -8.9 ps at TT on one scan path into lane 1's result buffer, 7 endpoints at FF; the ECO block (+7.01 ps in the flow's view) is not yet judged (open); R20: pass | R24, final block |
| Hold, sign-off, `shift` | no violation | R24's final block: the same path, -23.6 ps at FF and -8.9 ps at TT (open, as above); R20: pass | R24, final block |
| Data slew, sign-off | 320 ps | pass on R24's final block (R20: 326.5 ps on two pins, a hold buffer and its load) | R24, final block |
| Input buffers at the ports | every input | pass | R20 |
| Static IR drop, sign-off | 3% | 2.21% (15.5 mV), worst rail | R15 |
| Clock pins and port registers, sign-off | 60 ps slew at TT, 44.45 ps from the mean | pass (33.7 ps, 30.3 ps) | R15 |
| DRC, LVS, routing, grid, macros, placement, corners | pass | pass | R15 |
| Crossings, structure, equivalence, RTL, gate-level bench, power | pass | pass | R15 |
| Detailed routing | no violation | 0 after 4 passes of the schedule, 2 h 12 min (R20: 8 stock passes, 3 h 30 min) | R24 |
| Detailed-route memory | under 40 GB | 24.7 GB resident, no swap, 14 threads, 1.14 um gcells (R20: 33.1 GB) | R24 |
| ECO hold on the pass-through inputs, FF | at least +5 ps | +6.62 ps before and +7.42 ps after the ECO's edits on R24's final block in the flow's view (worst hold -23.62 to +7.01 ps); the ECO block is not yet judged by sign-off (open) | R24 |
| Utilization (`check_floorplan.py`) | 50 to 70% | 58.4% routed, 16 of 16 chains | R20 |
| SLVT share (`netlist_shares.py`) | at most 28% | 0.73% | R20 |
| Gated flops (`netlist_shares.py`) | at least 90% | 97.64% | R20 |
| Four-state reset simulation | no unknown output | pass | R20 |
| Scan shift simulation, 16 chains | all pass | all pass | R20, `scripts/scan_shift.py` |
| Idle over full standard-cell power | at most 15% | 14.5% | R15, extracted, TT |
| Partial over full standard-cell power | at most 40% | 38.6% | R15, extracted, TT |
| Port registers from the mean arrival (`clock_report.tcl`) | 44.45 ps | 30.2 ps at SS (clk) | R15 |
| Views against the block (`check_views.py`) | pass | pass | R15's views, after the fix of commit 8ba2a42 |

In R15's `make signoff` the views check failed because `check_views.py` found no constant
outputs once the shared settings had moved to `signoff/yuv_sampler.common.toml`. The script
now follows the configuration's include list, and it passes on R15's views. The power of the
three loads, split by clock tree, registers, logic, leakage and SRAMs, is in
`doc/power_loads.rst` (`make power-table POWER_RUN=R15`). The SRAM timing rests on a
typical-only model with a 10% derate, so every slack is an estimate in that respect.

## Open items

- The specification budgets the scan ports only in `shift`. In `func` the last flop of each
  chain still drives `scan_out`, so `signoff/yuv_sampler.toml` gives the scan ports a budget of
  0.3 ns in that mode. This is the project's own entry, not a specification limit.
- The ECO block of R24 has not been judged by sign-off, and only sign-off's `slack` and
  `electrical` checks have run on R24's final block. The ECO block's views are committed under
  `views/` (header `R24+ECO`, commit bb4efc0). The next step is `make signoff-checks
  SIGNOFF_ARGS="--release --record"` on R24's `build/`, and `runs/signoff.csv` committed.
  `runs/signoff.csv` is still R15's.
- The slew miss of R20 is gone: sign-off's `electrical` check passes every slew item on R24's
  final block, and its `signoff/pending` row is removed, since nothing fails under it.
- `grt_post.tcl` ends with a slew repair and no timing repair after it. In R24 that left the
  flow's view of the global-route block at -17.50 ps of setup (on `scan_en` paths that
  sign-off's modes do not time at the `clk` period) and -11.31 ps of hold, and the final block
  with 5 hold violations, which the ECO repairs. A timing repair after the slew repair gave
  +20.09 and +10.00 ps back on R24's global route, in a study outside the flow (section 3 of
  `runs/r24_make_signoff.rst`); the flow keeps its order while R24's block is the one judged.
- With the route schedule a whole `make signoff` takes about 4 h 49 min to the final block on
  a machine as slow as R24's, plus the ECO, the views and the sign-off, so the record run
  after the views are committed still does not fit the same working session.
- The views, power table and integration notes of a signed-off block (hand-off) wait for that
  block.
- Release 1.0 waits for a block that is signed off.

## Using the repository

The test command, which CI runs, is

    make ci

It runs two chains side by side. The flow stops at global placement (`make place-global`, ORFS's
`3_3_place_gp.odb`, with the scan chains stitched and no timing repair), in a flow variant of its
own (`ci`) whose global placement is neither timing- nor routability-driven, and `signoff run
--early` and `scripts/check_floorplan.py --global-placement` then run on that database. The early
run judges constraints and taps, which those two placement modes do not change; the flow's own
variant (`base`) keeps both, and CI never writes its results. On that database the floorplan
check notes cells in a macro's halo instead of failing them, because legalization has not run yet.
Beside the flow run the model's tests, the bench, coverage and mutants
(`signoff run --only lock,design,bench,coverage,mutants`) and the floorplan check's planted bad
case. The flow takes 8 threads and `signoff` 7 jobs (`CI_FLOW_CORES`, `CI_SIGNOFF_JOBS`). Each
part's log is printed whole when the part ends and kept in `build/ci/`, and `make ci` fails if
any part fails or does not run. The CI of the landing at commit 43ba085 passed in 1,788 s
(29.8 minutes). Two runs of `.ci/run` in a clone of commit c09c97f, with an empty `HOME` and beside
a whole flow run (R22), took 34.5 minutes with the placement modes on and 26.6 with them off (the
change above): global placement took 15 min 7 s and 6 min 10 s, and the bench chain 3.4 and 3.5
minutes. How long CI takes alone, after this change, was not measured; the requirements aim at 20.

The flow's stages are `make synth`, `floorplan`, `place`, `cts`, `route` and `final`, each
building on the last, and `make eco` then runs the scripted ECO on the final block (variant
`base`) as variant `eco`: `flow/scripts/eco.tcl` makes the edits by class (threshold swaps
first, then resizing and buffers) where the flow's view of the routed block shows a miss, and
places new and resized cells with every unchanged cell locked; the detailed route then connects
only the nets that the edits left without wires, with every other routed net held as fixed
special-net shapes in a scratch DEF (`flow/scripts/eco_def.py hold`, `eco_route_scratch.tcl`),
and writes their new wires back into the block (`eco_def.py wires`, `eco_route.tcl`), because
the router reroutes every regular net that it reads. The ECO block is the one that sign-off
judges. `signoff/yuv_sampler.toml` names it by its `variant` (`eco` by default; `-D
variant=base` judges the final block), and its `[frozen]` table holds it to the final block:
pins and outline kept, logic changed only by buffers, sizes and threshold swaps. The make
variable `JUDGED_VARIANT` (`eco`, or `base`) picks the same block for the views and the own
checks. `make views` writes the judged block's hand-off views to `build/views/` (with
`FINAL_BLOCK` naming another build's results folder, from that block alone). The LEF and the SS
and FF Liberty models are committed under `views/`, and sign-off's `rebuilt` check holds them
equal to the build (`runs/r10_views.rst`, `doc/integration.rst`). `make layout-picture` draws
the unit picture above from a routed database (`LAYOUT_ODB`). Before any flow stage, `make
source-dates` (`scripts/source_dates.py`) gives each tracked file without local changes the time
of its last commit, so that a build folder kept from an earlier session is not rebuilt by a fresh
checkout's newer file dates; `make views FINAL_BLOCK=build/flow/results/asap7/yuv_sampler/eco`
writes the views of the judged block in `build/` without any flow stage.
`make signoff NUM_CORES=12` builds everything through the final block's GDS, the ECO block and
its views from an empty `build/`, then runs `signoff run` (on `SIGNOFF_JOBS` cores, 10 by default) side by side with the
project's own checks: `check-utilization`, `check-shares` (SLVT and gated-flop shares),
`four-state`, `scan-shift`, `load-power`, `clock-report` and `check-views` (the views against
the block and the floorplan settings). Their logs go to
`build/signoff/full.log` and `build/signoff/own_checks.log`, and `build/signoff/duration.txt`
records the target's wall time with each flow stage's time (`scripts/stage_times.py`): 4 h 37 min
in R15, 3 h 37 min of it the flow; in R20 the flow took 5 h 0 min, 3 h 30 min of it the detailed route. The
sign-off and own checks alone are `make signoff-checks`. The
target fails if the sign-off command or any own check does; SIGNOFF OPEN, with every miss on a
pending row, exits 0. `make grid-study` estimates the
static drop of `flow/scripts/pdn.tcl` on a placed database with the instance power of a
sign-off run (`flow/scripts/grid_study.tcl`); it is a study for choosing the grid, and the
sign-off `ir` check is the judge. `make power-table POWER_RUN=R15` writes
`doc/power_loads.rst`, the power at the three loads that `doc/integration.rst` includes, from
the final block (`POWER_ODB`, `POWER_SPEF`) and the sign-off run that judged it (`SIGNOFF_RUN`).
It took 11 to 13 min on R10's block. Each own check has a planted bad
case under `tests/cases/` that it fails on (`make scan-shift-bad`, `make load-power-bad`,
`make power-table-bad`, `tests/cases/clock/run.sh`, `make check-floorplan-bad`, `make check-views-bad`,
`tests/cases/checks/`).

Detailed routing runs under jemalloc (`ROUTE_MALLOC`, Debian package libjemalloc2) on
`ROUTE_THREADS` = 14 (12 up to R20), on a gcell grid widened to 1.14 um (`ROUTE_GCELL_SCALE` = 2),
and peaked at 33.1 GB on this block with no swap (R20; 44.4 GB on the stock grid in R15). The
thread count hardly changes the peak: R22's first pass on 14 threads reached 24.5 GB, as R20's did
on 12. `make route-study` routes the global route of `build/` with the passes of `ROUTE_SCHEDULE`
(`flow/scripts/route_schedule.tcl`, one `drt::step_dr` a pass) in `build/route_study/`, leaving the
flow's results alone; with `ROUTE_STEPS` = 1 (the default since R23) the route stage itself runs
that schedule, and with 0 the stock router's.

After a run that changes the block, `make views` writes views whose header names that run, so
sign-off's `rebuilt` check fails on the committed ones until the new ones are committed, and
`record` until `runs/signoff.csv` is written again. So commit `build/views/yuv_sampler.lef`,
`yuv_sampler_ss.lib` and `yuv_sampler_ff.lib` under `views/`, then run `make signoff-checks
SIGNOFF_ARGS=--record` on the same `build/` (the sign-off and the own checks, without
rebuilding the block), commit `runs/signoff.csv`, and run `make signoff-checks
SIGNOFF_ARGS=--release` for the release bars. The sign-off command refuses the two flags in one
run, because a release compares its figures with the record.

The project needs the installed `signoff` command, which is its sign-off and the only source
of a SIGNOFF PASS, together with Yosys,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and the
ASAP7 kit in `$PDK_ROOT`. `.ci/run` installs pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `yuv_sampler` |
| `model/` | bit-exact Python reference model and its tests |
| `tb/` | self-checking testbench, SRAM simulation model, vector generator |
| `tests/cases/` | test inputs that the project writes |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings and the block's Tcl scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and run records |
| `views/` | hand-off LEF and Liberty models of the judged block, written by `make views` |
