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

- Sign-off ran whole on the ECO block of run R25 (`R24+ECO 441bc76`: the final block of `make
  signoff` at commit bd24e6f, with the ECO of commit 441bc76), with `signoff run ... -D
  variant=eco -j 8 --record` at commit d4df2d0, in 2 h 8 min (`runs/r25_signoff.rst`). It ended
  in SIGNOFF OPEN: 29 checks passed, `antenna`, `levels` and `record` had nothing to judge, and
  two checks are open on rows of `signoff/pending`:
  - `routing`: 56 router markers, all corner spacing (M2 11, M3 45), each between a wire that
    the ECO routed and a net that it held;
  - `drc`: 8 corner-to-corner markers of the deck (M2.S.6 2, M3.S.6 6) in the 98 of the die's
    486 windows that it drew, each beside a wire that the ECO routed.
  `runs/signoff.csv` comes from this run. Setup (+10.95 ps at SS), hold (+6.16 ps at FF), slew,
  clocks, IR drop (2.12%), power, LVS, the logic checks, the bench and the faults all pass.
- The cause of both open checks is the ECO's detailed route. It routes the changed nets in a
  scratch design where every other net is a special net, and there the router keeps its plain
  spacing (18 nm) from the held shapes but not the corner spacing of M2 and M3 (20 nm): its own
  check of the scratch design found none of the violations that its check of the wired block
  found in the same tile. R25's rounds routed both nets of each violation again and did not
  converge (113, 70, 65 violations beside the rerouted nets). A 2 nm guard at every held corner
  near the new wires (run R26, `runs/r26_eco_guards.rst`) also barred legal wires past held line
  ends, and that route stalled at 205 violations.
- Run R27 (`runs/r27_eco_guard_sites.rst`, from commit d2af243) keeps each held net of a
  corner-spacing violation in place, guards its corner there in every later round, and routes
  only the rerouted net again; where a guarded corner is violated again, because the rerouted
  net had no other way to its pin, the held net is routed again too (from commit d751521). On
  R25's edits the corner-spacing violations beside the rerouted nets went 104, 22, 10 and 2
  over four rounds (R25: 104, 57, 56). Round 5 was stopped before its route to land this work,
  so no ECO block has come from R27 yet, and sign-off has not judged one; `make eco-route
  ECO_FIRST_ROUND=5` resumes it from R27's build folder.
- R24's own figures stand: the route stage's pass schedule reached 0 violations in four passes
  (2 h 12 min, 24.7 GB), and its final block passes setup and every slew item at sign-off.

A whole `make signoff` took 4 h 37 min in R15; R24's flow to the final block took 4 h 49 min on
a machine on which every stage ran 1.3 to 1.9 times as long as in R20. The ECO (2 h 16 min in
R25), the views (7 min) and one sign-off run with `--record` (2 h 8 min on R25's block) come
after it.

The outline is frozen at a die of 175.293 x 260.780 um (45,713 um2), which the locked limits
hold as a goal, and the planned size is about 145,000 cells, corrected at freeze from the first
estimate of 51,000 (section 2 of the specification and run R01 give why). R15's synthesis has
147,692 cells: the footprint pipes' stage 11 and 12 adds became modules of their own, because
ABC had mapped them as ripple carries inside the pipe's module, which cost R14 88.5 ps after
the tree (R15, section 2).

## Targets and results

Each figure names the run that made it. Run records are in `runs/` and the run table in
`runs/run_table.rst`. Rows marked "R25 sign-off" come from `signoff run
signoff/yuv_sampler.toml -D variant=eco -j 8 --record` at commit d4df2d0 on the ECO block of run
R25 (R24's final block from `make signoff` of commit bd24e6f, with the ECO of commit 441bc76),
which ran whole (`runs/r25_signoff.rst`). Rows marked "R24+ECO" come from the own checks of
`make signoff-checks` at commit 8657e27 on R24's ECO block (bb4efc0's ECO on the same final
block, which differs from R25's by one hold buffer and the route of its changed nets), and rows
marked "R24" from R24's flow. Rows that name R20 come from `make signoff` of commit 20dcf39,
and the others from R15's (`make signoff` of commit d970efd).

| Target | Limit | Result | Run |
|---|---|---|---|
| Probe rate, full load (`probe_rate_pct`) | at least 95 | 100 | R25 sign-off, bench `workload_full` (R15: the same) |
| Isotropic quad (`iso_quad_cycles`) | at most 3.0 | 2.66 | R25 sign-off, bench `iso_quads` |
| Bench runs on RTL | all pass | 16 of 16 items | R25 sign-off |
| Design faults caught (`[[fault]]`) | all | 7 of 7 | R25 sign-off |
| Line and branch coverage | 90% | 100% and 100% | R25 sign-off |
| Mutants caught | 85% and 70% | 100% and 100% | R25 sign-off |
| Standard cells (`cells`) | about 145,000, the plan corrected at freeze (first estimate 51,000); sign-off allows 1.5 times | 147,692 synthesised, `size` 2 of 2 items | R25 sign-off |
| Die area (`die_area_um2`) | at most 45,713 um2, the frozen outline | 45,713 um2 (175.293 x 260.780 um) | R25 sign-off |
| Setup, sign-off (SS, TT, FF) | no violation | +10.95 ps at SS (`func`, texel return slots into lane 1's Cb RAM write data) | R25 sign-off |
| Hold, sign-off, `func` and `shift` | no violation | +6.16 ps at FF (lane 0's luma read pointer into its RAM's address), +8.99 ps at SS, +13.67 ps at TT; `slack` 42 of 42 items (R24's final block: -23.6 ps on 7 endpoints) | R25 sign-off |
| Data slew, sign-off | 320 ps | pass, `electrical` 13 of 13 items (R20: 326.5 ps on two pins) | R25 sign-off |
| Input buffers at the ports | every input | pass | R25 sign-off |
| Static IR drop, sign-off | 3% | 2.12% (14.9 mV) on VSS at `sram_clkbuf_5`, 2.04% (14.3 mV) on VDD | R25 sign-off |
| Clock pins and port registers, sign-off | 60 ps slew at TT, 44.45 ps from the mean | 34.2 ps slew, 31.0 ps from the mean at SS (2,033 port registers); `clocks` 16 of 16 items | R25 sign-off |
| DRC (`drc`) | pass | 8 corner-to-corner markers (M2.S.6 2, M3.S.6 6) in 98 of 486 windows, each beside a wire that the ECO routed (open, pending row; R24's final block passes the same windows) | R25 sign-off |
| Routing (`routing`) | pass | 56 router markers, corner spacing on M2 (11) and M3 (45) between a wire that the ECO routed and a held net (open, pending row) | R25 sign-off |
| LVS, grid, macros, placement, corners, frozen, parasitics | pass | pass | R25 sign-off |
| Crossings, structure, equivalence, RTL, gate-level bench, power, SDC, exceptions, constraints, goals | pass | pass | R25 sign-off |
| Detailed routing | no violation | 0 after 4 passes of the schedule, 2 h 12 min (R20: 8 stock passes, 3 h 30 min) | R24 |
| Detailed-route memory | under 40 GB | 24.7 GB resident, no swap, 14 threads, 1.14 um gcells (R20: 33.1 GB) | R24 |
| ECO hold on the pass-through inputs, FF | at least +5 ps | +6.62 ps before and +7.42 ps after the ECO's edits in the flow's view; sign-off's worst hold over every endpoint is +6.16 ps | R24, R25 sign-off |
| ECO changes (`frozen`) | unchanged cells stay | 111 cells added, 5 resized, 0 moved, 0 removed, 806 nets rerouted | R25 sign-off |
| Utilization (`check_floorplan.py`) | 50 to 70% | 58.5% routed, 16 of 16 chains (sign-off: 58.52%) | R24+ECO, R25 sign-off |
| SLVT share (`netlist_shares.py`) | at most 28% | 0.74% | R24+ECO |
| Gated flops (`netlist_shares.py`) | at least 90% | 97.64% | R24+ECO |
| Four-state reset simulation | no unknown output | pass | R24+ECO |
| Scan shift simulation, 16 chains | all pass | all pass | R24+ECO, `scripts/scan_shift.py` |
| Idle over full standard-cell power | at most 15% | 14.7% | R24+ECO, `load_power.py`, extracted, TT |
| Partial over full standard-cell power | at most 40% | 38.8% | R24+ECO, `load_power.py`, extracted, TT |
| Port registers from the mean arrival (`clock_report.tcl`) | 44.45 ps | 31.1 ps at SS (clk, north edge) | R24+ECO |
| Views against the block (`check_views.py`) | pass | pass; outputs at most 3.56 ps early and 37.81 ps late at SS (limits 8 and 40), 4.75 and 18.14 ps at FF (8 and 20) | R24+ECO views |
| Views equal to the build (`rebuilt`) | pass | pass, 3 of 3 items, R25's views | R25 sign-off |

The SRAM timing rests on a typical-only model with a 10% derate, so every slack is an estimate
in that respect. The power of the three loads, split by clock tree, registers, logic, leakage
and SRAMs, is in `doc/power_loads.rst` (`make power-table`). It is run R25's (`make power-table POWER_RUN=R25
SIGNOFF_RUN=build/signoff/record` on R25's `build/`): at TT, standard cells 54.14 mW at full
load, 21.00 mW (38.8%) at partial load and 7.93 mW (14.7%) at idle, against the limits of 40%
and 15%; with the SRAMs' estimate, 127.70, 94.49 and 81.38 mW.

## Open items

- `routing` and `drc` at sign-off: the ECO route's corner spacing against held nets (above),
  on rows of `signoff/pending`. Run R27's rounds are the fix under trial: 2 violations were left
  after its fourth round, and its fifth round, fill, final report and GDS have not run.
- `signoff run --release` has not run: nothing may be open for it, so it waits for a block on
  which `routing` and `drc` pass.
- The specification budgets the scan ports only in `shift`. In `func` the last flop of each
  chain still drives `scan_out`, so `signoff/yuv_sampler.toml` gives the scan ports a budget of
  0.3 ns in that mode. This is the project's own entry, not a specification limit.
- The own checks listed as R24+ECO ran on R24's ECO block, not on R25's; they read the same
  cells and wires but for one hold buffer and the route of the changed nets.
- The ECO's own tile check of the wired block reports two markers in every round on two
  rerouted nets' own wires (`net15136` on M4, `clknet_leaf_13_clk_regs` on M2), which sign-off's
  `routing` check did not report on R25's block; the ECO's rounds therefore never end early.
- `grt_post.tcl` ends with a slew repair and no timing repair after it. In R24 that left the
  flow's view of the global-route block at -17.50 ps of setup (on `scan_en` paths that
  sign-off's modes do not time at the `clk` period) and -11.31 ps of hold, and the final block
  with 7 hold misses at sign-off, which the ECO repairs with 108 buffers. A timing repair after
  the slew repair gave +20.09 and +10.00 ps back on R24's global route, in a study outside the
  flow (section 3 of `runs/r24_make_signoff.rst`); the flow keeps its order while R24's block is
  the one judged.
- A whole `make signoff` takes about 4 h 49 min to the final block on a machine as slow as
  R24's, plus the ECO (about 2 h), the views and the sign-off (about 2 h), so it does not fit
  one working session.
- CI: the landing at commit 238ed90 took 1,175 s (19.6 min); the requirements aim at 20.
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
any part fails or does not run. CI's flow variant also sets `SKIP_REPORT_METRICS`, so that no
stage writes ORFS's timing reports, which nothing in CI reads. A run of `.ci/run` in a clean
clone of commit 441bc76 with an empty `HOME`, beside an ECO run on 4 to 8 threads, took 20 min
6 s: the flow 16.4 min (floorplan 89 s and global placement 128 s, against 258 s and 369 s in a
trial at commit c09c97f without the setting), the bench chain 3.9 min and the early run
3.6 min, with the same floorplan and placement databases as that trial (the stage logs' hashes
32e1bdec and c9b5623c). The CI of the landing at commit 238ed90 took 1,175 s (19.6 min), and
the requirements aim at 20.

The flow's stages are `make synth`, `floorplan`, `place`, `cts`, `route` and `final`, each
building on the last, and `make eco` then runs the scripted ECO on the final block (variant
`base`) as variant `eco`: `flow/scripts/eco.tcl` makes the edits by class (threshold swaps
first, then resizing and buffers) where the flow's view of the routed block shows a miss, and
places new and resized cells with every unchanged cell locked; the detailed route then connects
only the nets that the edits left without wires, with every other routed net held as fixed
special-net shapes in a scratch DEF (`flow/scripts/eco_def.py hold`, `eco_route_scratch.tcl`),
and writes their new wires back into the block (`eco_def.py wires`, `eco_route.tcl`), because
the router reroutes every regular net that it reads. The route runs in rounds
(`ECO_ROUTE_ROUNDS`, 5): each ends with the router's own check of the wired block on the tiles
that its wires touch (`eco_drc.tcl`), each rerouted net in a violation is routed again in the
next round, and the held net beside a corner-spacing violation keeps its wires and gets a 2 nm
guard at that corner in the later rounds' scratch designs (`eco_def.py drc`). `make eco-route`
reruns the rounds, fill, report and GDS from the saved edits (`5_4_eco.odb`), and
`ECO_FIRST_ROUND=N` resumes them at round N. The ECO block is the one that sign-off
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
