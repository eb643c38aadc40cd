# yuv_sampler

`yuv_sampler` is the anisotropic 4:2:0 YUV sampler of a GPU texture unit, built as one flat
ASAP7 block with eight 128x64 two-port SRAMs for 1.125 GHz (0.889 ns at SS, 0.63 V, 100 C).
Each of its two lanes takes one pixel of an 8- or 10-bit semi-planar surface, walks up to 16
anisotropic probes in the luma and chroma planes, filters them bilinearly, converts them to RGB
with a programmable matrix and returns the weighted average as RGBA FP16. A configuration ring on
its own 250 MHz clock loads descriptors and coefficients, and a 521-bit load-return bus passes
through the block in exactly two register stages.

![Final block of run R28 (the block that sign-off judges), standard cells coloured by unit, with the SRAMs and pins](runs/layout_units.png)

This is release 1.0 of the block, and the block is signed off. The whole sign-off of run R28's
final block ended in SIGNOFF PASS (30 checks passed; `frozen`, `antenna`, `levels` and `record`
had nothing to judge), every own check passed on the same block, and the release run with
`--release` ended in SIGNOFF PASS too.

- The judged block is the final block of run R28 (`make signoff NUM_CORES=12 BLOCK_RUN=R28` from
  commit c209c49, variant `base`, `runs/r28_make_signoff.rst`), with no ECO. Its whole sign-off
  ran as `signoff run signoff/yuv_sampler.toml -D variant=base -j 7 --record` at commit 4399179
  (SIGNOFF PASS, `runs/r28_make_signoff.rst`, section 5), and `runs/signoff.csv` comes from
  that run. The `make` of c209c49 built the block and stopped in its ECO stage, which the block
  does not need; from commit bc47fc8 on, `make signoff` judges the final block and runs no ECO,
  and the views and the sign-off ran on R28's `build/` by `make views` and `signoff run`. `signoff
  run signoff/yuv_sampler.toml -D variant=base -j 4 --release` on the same build, with the same
  figures in `runs/signoff.csv`, passed 31 checks, `record` 20 of 20 items among them.
- After a core reset the core copies a commit request only once it has seen the request low,
  and a request that is already high is acknowledged without a copy and sets `dropped`, so a
  ring request flop that powers up at 1 never activates an unwritten configuration, whichever
  reset comes first (specification 6, interface 7.4). The result buffer has 24 entries per lane
  at `LANES` = 1 and 16 at 2 and 3 (specification 10.4), so one lane takes 4.0 cycles per
  isotropic quad. The bench's `reset_core_first`, `reset_ring_first` and `reset_overlap` parts,
  `scripts/one_lane_bench.sh` and two design faults (`tests/faults/copy_before_armed.patch`,
  `one_lane_result_entries.patch`) test both (commit c209c49 brought the RTL, 7280cae the tests).
- `grt_post.tcl` repairs timing after its last slew repair. R28's global-route block read +18.95
  ps of setup and +6.04 ps of hold in the flow's view, and its final block passes sign-off's
  timing without an ECO.
- Sign-off's margins on this block are thin: setup +2.32 ps at SS and hold +0.10 ps at FF.

In R28 the flow took 2 h 57 min from an empty `build/` to the final block and its GDS on 12
cores (detailed route 1 h 19 min, router peak 24.3 GB), the views 5 min and the whole sign-off
run 52 to 71 min.

The outline is frozen at a die of 175.293 x 260.780 um (45,713 um2), which the locked limits
hold as a goal, and the planned size is about 145,000 cells, corrected at freeze from the first
estimate of 51,000 (section 2 of the specification and run R01 give why). R28's synthesis has 147,962 cells. The footprint pipes' stage 11 and 12 adds are modules of
their own, so that ABC does not map them as ripple carries inside the pipe's module (run R15,
section 2).

## Targets and results

Each figure names the run that made it. Run records are in `runs/` and the run table in
`runs/run_table.rst`. Rows marked "R28 sign-off" come from the whole sign-off of R28's final
block at commit 4399179 (above), rows marked "R28 own checks" from `make signoff-checks
JUDGED_VARIANT=base` at commit 6101265 on the same block, whose RTL is that of commit c209c49,
and rows marked "R28" from R28's flow.

| Target | Limit | Result | Run |
|---|---|---|---|
| Probe rate, full load (`probe_rate_pct`) | at least 95 | 100 | R28 sign-off, bench `workload_full` |
| Isotropic quad (`iso_quad_cycles`) | at most 3.0 | 2.66 | R28 sign-off, bench `iso_quads` |
| Isotropic quad at `LANES` = 1 | 4.0 cycles within 3% | 4.00 (480 result beats in 958 cycles) | `scripts/one_lane_bench.sh` at commit 7280cae |
| Bench runs on RTL | all pass | 16 of 16 items | R28 sign-off |
| Design faults caught (`[[fault]]`) | all | 9 of 9 | R28 sign-off |
| Line and branch coverage | 90% | 100% (894 of 894) and 100% (284 of 284) | R28 sign-off |
| Mutants caught | 85% and 70% | 100% (30 of 30) and 100% (20 of 20) | R28 sign-off |
| Standard cells (`cells`) | about 145,000, the plan corrected at freeze (first estimate 51,000); sign-off allows 1.5 times | 147,962 synthesised, `size` 2 of 2 items | R28 sign-off |
| Die area (`die_area_um2`) | at most 45,713 um2, the frozen outline | 45,713 um2 (175.293 x 260.780 um) | R28 sign-off |
| Setup, sign-off (SS, TT, FF) | no violation | +2.32 ps at SS (`func`, texel return slot 16 into lane 0's luma RAM write data), +164.5 ps at TT, +223.4 ps at FF | R28 sign-off |
| Hold, sign-off, `func` and `shift` | no violation | +0.10 ps at FF (a scan path in footprint pipe 1), +10.00 ps at SS and +9.78 ps at TT (`pt_in_data[510]` into the pass-through); `slack` 42 of 42 items | R28 sign-off |
| Data slew, sign-off | 320 ps | 306 ps at FF, `electrical` 13 of 13 items | R28 sign-off |
| Input buffers at the ports | every input | pass | R28 sign-off |
| Static IR drop, sign-off | 3% | 2.06% (14.4 mV) on VSS at `sram_clkbuf_5`, 1.97% (13.8 mV) on VDD | R28 sign-off |
| Clock pins and port registers, sign-off | 60 ps slew at TT, 44.45 ps from the mean | 32.5 ps slew, 36.3 ps from the mean at SS (2,033 port registers); `clocks` 16 of 16 items | R28 sign-off |
| DRC (`drc`) | pass | pass, 3 of 3 items, 0 judged markers in 98 of 486 windows | R28 sign-off |
| Routing (`routing`) | pass | pass, 6 of 6 items: 0 violations, shorts and opens | R28 sign-off |
| LVS, grid, macros, placement, corners, parasitics | pass | pass | R28 sign-off |
| Crossings, structure, equivalence, RTL, gate-level bench, power, SDC, exceptions, constraints, goals | pass | pass | R28 sign-off |
| Power, full load at TT | reported | 127.3 mW | R28 sign-off |
| Detailed routing | no violation | 0 after 7 passes of the schedule, 1 h 14 min | R28 |
| Detailed-route memory | under 40 GB | 24.3 GB router peak, 14 threads, 1.14 um gcells | R28 |
| Utilization (`check_floorplan.py`) | 50 to 70% | 58.6% routed, 16 of 16 chains | R28 own checks |
| SLVT share (`netlist_shares.py`) | at most 28% | 0.53% | R28 own checks |
| Gated flops (`netlist_shares.py`) | at least 90% | 97.62% | R28 own checks |
| Four-state reset simulation | no unknown output | pass, both resets together and the core reset first | RTL of commit c209c49, `scripts/four_state_reset.sh` at commit 7280cae |
| Scan shift simulation, 16 chains | all pass | all pass | R28 own checks, `scripts/scan_shift.py` |
| Idle over full standard-cell power | at most 15% | 14.7% | R28 own checks, `load_power.py`, extracted, TT |
| Partial over full standard-cell power | at most 40% | 38.8% | R28 own checks, `load_power.py`, extracted, TT |
| Port registers from the mean arrival (`clock_report.tcl`) | 44.45 ps | 36.3 ps at SS (clk, north edge) | R28 own checks |
| Views against the block (`check_views.py`) | pass | pass; outputs at most 4.26 ps early and 37.04 ps late at SS (limits 8 and 40), 6.81 and 17.56 ps at FF (8 and 20) | R28 own checks |
| Views equal to the build (`rebuilt`) | pass | pass, 3 of 3 items, R28's views | R28 sign-off |

The SRAM timing rests on a typical-only model with a 10% derate, so every slack is an estimate
in that respect. The power of the three loads, split by clock tree, registers, logic, leakage
and SRAMs, is in `doc/power_loads.rst` (`make power-table POWER_RUN=R28
SIGNOFF_RUN=build/signoff/record` on R28's `build/`): at TT, standard cells 54.05 mW at full
load, 20.98 mW (38.8%) at partial load and 7.94 mW (14.7%) at idle, against the limits of 40% and
15%; with the SRAMs' estimate, 127.61, 94.47 and 81.39 mW.

## Open items

- Sign-off's margins are +2.32 ps of setup at SS and +0.10 ps of hold at FF. Flat timing at a
  top can read hold inside a block a few ps worse than the block alone, so the integrator should
  time the block flat before taping out.
- `make eco` stops on R28's final block in legalisation (DPL-0036 on a hold buffer,
  `runs/r28_make_signoff.rst`, section 4). The judged block needs no ECO, so this was not
  pursued. The ECO's detailed route also left corner-spacing violations against held nets on
  M2 and M3 in runs R25 to R27 (`runs/r25_signoff.rst`, `runs/r27_eco_guard_sites.rst`).
- The specification budgets the scan ports only in `shift`. In `func` the last flop of each
  chain still drives `scan_out`, so `signoff/yuv_sampler.common.toml` gives the scan ports a
  budget of 0.3 ns in that mode. This is the project's own entry, not a specification limit.
- The bench's reset-order run reaches the power-up state with the ring's request flop at 1
  through Verilator's random initial values with seed 13 (`design.json`). A change of Verilator
  or of the flop's name can lose that state without any failure; the run's parts with a commit
  during the core reset still fail on the fault. The four-state check (Icarus) starts every
  flop at X, so it cannot show this fault.
- The one-lane bench runs from `scripts/one_lane_bench.sh` (in CI and as a design fault's
  command), not inside sign-off's bench, which holds the block at two lanes.
- CI: the landing at commit 238ed90 took 1,175 s (19.6 min). `make ci` in a clean clone of
  commit 5be876a with an empty `HOME`, on 4 flow threads and 3 sign-off jobs beside a release run,
  passed every part in 18.8 min. The requirements aim at 20.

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
(`signoff run --only lock,design,bench,coverage,mutants`), the one-lane bench (`make
one-lane-bench`, `scripts/one_lane_bench.sh`) and the floorplan check's planted bad case. The flow takes 8 threads and `signoff` 7 jobs (`CI_FLOW_CORES`, `CI_SIGNOFF_JOBS`). Each
part's log is printed whole when the part ends and kept in `build/ci/`, and `make ci` fails if
any part fails or does not run. CI's flow variant also sets `SKIP_REPORT_METRICS`, so that no
stage writes ORFS's timing reports, which nothing in CI reads. A run of `.ci/run` in a clean
clone of commit 441bc76 with an empty `HOME`, beside an ECO run on 4 to 8 threads, took 20 min
6 s: the flow 16.4 min (floorplan 89 s and global placement 128 s, against 258 s and 369 s in a
trial at commit c09c97f without the setting), the bench chain 3.9 min and the early run
3.6 min, with the same floorplan and placement databases as that trial (the stage logs' hashes
32e1bdec and c9b5623c). The CI of the landing at commit 238ed90 took 1,175 s (19.6 min), and
the requirements aim at 20.

The flow's stages are `make synth`, `floorplan`, `place`, `cts`, `route` and `final`, each
building on the last, and the final block (variant `base`) is the block that sign-off judges.
`signoff/yuv_sampler.toml` names it by its `variant` (`base` by default), and the make variable
`JUDGED_VARIANT` picks the same block for the views and the own checks. `make views` writes the
judged block's hand-off views to `build/views/` (with `FINAL_BLOCK` naming another build's results
folder, from that block alone). The LEF and the SS and FF Liberty models are committed under
`views/`, and sign-off's `rebuilt` check holds them equal to the build (`runs/r10_views.rst`,
`doc/integration.rst`). `make layout-picture` draws the unit picture above from a routed database
(`LAYOUT_ODB`). Before any flow stage, `make source-dates` (`scripts/source_dates.py`) gives each
tracked file without local changes the time of its last commit, so that a build folder kept from
an earlier session is not rebuilt by a fresh checkout's newer file dates; `make views
FINAL_BLOCK=build/flow/results/asap7/yuv_sampler/base` writes the views of the judged block in
`build/` without any flow stage.

`make eco` runs a scripted ECO on the final block as variant `eco`, for a final block that misses
at sign-off, and `signoff/yuv_sampler_eco.toml` (`JUDGED_VARIANT=eco`) judges its result, whose
`[frozen]` table holds it to the final block: pins and outline kept, logic changed only by
buffers, sizes and threshold swaps. `flow/scripts/eco.tcl` makes the edits by class (threshold swaps first, then
resizing and buffers) where the flow's view of the routed block shows a miss, and places new and
resized cells with every unchanged cell locked; the detailed route then connects only the nets
that the edits left without wires, with every other routed net held as fixed special-net shapes
in a scratch DEF (`flow/scripts/eco_def.py hold`, `eco_route_scratch.tcl`), and writes their new
wires back into the block (`eco_def.py wires`, `eco_route.tcl`), because the router reroutes
every regular net that it reads. The route runs in rounds (`ECO_ROUTE_ROUNDS`, 5): each ends with
the router's own check of the wired block on the tiles that its wires touch (`eco_drc.tcl`), each
rerouted net in a violation is routed again in the next round, and the held net beside a
corner-spacing violation keeps its wires and gets a 2 nm guard at that corner in the later
rounds' scratch designs (`eco_def.py drc`). `make eco-route` reruns the rounds, fill, report and
GDS from the saved edits (`5_4_eco.odb`), and `ECO_FIRST_ROUND=N` resumes them at round N. The
judged block of run R28 needs no ECO, and `make eco` stops on it in legalisation (DPL-0036,
`runs/r28_make_signoff.rst`, section 4). The ECO scripts stay in the tree outside `make signoff`
and CI: they last built an ECO block at commit 441bc76 (run R25, on R24's final block), and
their route rounds last ran at commit d751521 (run R27).

`make signoff NUM_CORES=12` builds everything through the final block's GDS and the views of
the judged block from an empty `build/`, then runs `signoff run` (on `SIGNOFF_JOBS` cores, 10 by default) side by side with the
project's own checks: `check-utilization`, `check-shares` (SLVT and gated-flop shares),
`four-state`, `scan-shift`, `load-power`, `clock-report` and `check-views` (the views against
the block and the floorplan settings). Their logs go to
`build/signoff/full.log` and `build/signoff/own_checks.log`, and `build/signoff/duration.txt`
records the target's wall time with each flow stage's time (`scripts/stage_times.py`). In R28 the
flow took 2 h 57 min to the final block and its GDS, 1 h 19 min of it the detailed route. The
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
