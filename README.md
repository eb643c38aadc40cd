# yuv_sampler

`yuv_sampler` is the anisotropic 4:2:0 YUV sampler of a GPU texture unit, built as one flat
ASAP7 block with eight 128x64 two-port SRAMs for 1.125 GHz (0.889 ns at SS, 0.63 V, 100 C).
Each of its two lanes takes one pixel of an 8- or 10-bit semi-planar surface, walks up to 16
anisotropic probes in the luma and chroma planes, filters them bilinearly, converts them to RGB
with a programmable matrix and returns the weighted average as RGBA FP16. A configuration ring on
its own 250 MHz clock loads descriptors and coefficients, and a 521-bit load-return bus passes
through the block in exactly two register stages.

![Final block of run R10, standard cells coloured by unit, with the SRAMs and pins](runs/layout_units.png)

The block is not signed off, and release 1.0 has not been made. The last whole sign-off is run
R10 (`runs/r10_make_signoff.rst`): one `make signoff NUM_CORES=12` from a clean checkout of
commit bbe41d5 (empty `build/` and `HOME`), 4 h 53 min in all, which ended in SIGNOFF OPEN with
28 checks passing and only the `rtl` check open. Setup (+4.6 ps at SS), hold (+1.7 ps at FF),
slew, IR drop (VDD 2.23%, VSS 2.90% against 3%), clocks, DRC, LVS and routing pass on that
block, and every own check passes. The outline is frozen at a die of 175.293 x 260.780 um
(45,713 um2), which the locked limits now hold as a goal, and the planned size is about
145,000 cells, corrected at freeze from the first estimate of 51,000 (section 2 of the
specification and run R01 give why).

Three changes since R10 have not yet been through a whole `make signoff`:

- The RTL changed after the freeze (run R11, `runs/r11_rtl_check.rst`, commit 7ce1079).
  Synthesis had replaced sign-extension flops of `convert_accumulate` and the footprint
  position with constants and moved a table into stage 5, which the `rtl` check cannot pair
  (78 registers on R10). The RTL now holds only the bits that vary, and the check passes on
  its synthesis (7 of 7 items). R10's block is older than this RTL, so `signoff/pending` keeps
  the `rtl` rows until a block is built from it.
- Detailed routing runs under jemalloc (run R12, `runs/r12_route_memory.rst`). Its peak on
  this block fell from 47.7 to 43.0 GB with the same routes, which is still over the 40 GB that
  a 48 GB machine without swap needs. The peak follows the router's worker batches, not its
  thread count.
- The ECO stage was rewritten to add to the routed block (run R13, `runs/r13_eco_trial.rst`).
  On R10's block it added 41 hold buffers with no cell moved and 96 nets cleared, but its
  detailed route walked the whole die and stalled at 7,044 spacing violations on M1 and M2.
  `make signoff` therefore judges the flow's final block, and `make signoff-eco` the ECO block.

The changed RTL was built through the clock tree in run R14 (`runs/r14_changed_rtl_tree.rst`),
and there it misses setup by 88.5 ps on 17 endpoints (R10: 29.8 ps on 2), at the output register
of the footprint pipes that R11 rewrote, and its global route stopped on congestion after the
timing repair (-102.2 ps on 23 endpoints). Both must be settled before a whole `make signoff`
from a clean checkout of the changed RTL.

## Targets and results

Each figure names the run that made it. Run records are in `runs/` and the run table in
`runs/run_table.rst`. Bench, coverage and mutant figures come from
`signoff run --only lock,design,bench,coverage,mutants` on commit 7ce1079, the RTL after the
change of R11. Layout figures are R10's, whose block was built from the RTL of commit 3d4028c.

| Target | Limit | Result | Run |
|---|---|---|---|
| Probe rate, full load (`probe_rate_pct`) | at least 95 | 100 | bench `workload_full` |
| Isotropic quad (`iso_quad_cycles`) | at most 3.0 | 2.66 | bench `iso_quads` |
| Bench runs on RTL | all pass | 12 of 12 (16 items) | bench, R11 |
| Design faults caught (`[[fault]]`) | all | 7 of 7 | `signoff run --only faults`, commits ace6006 and 5a5c909 |
| Line and branch coverage | 90% | 100% (886 of 886) and 100% (279 of 279) | coverage, R11 |
| Mutants caught | 85% and 70% | 100% (30 of 30) and 100% (20 of 20) | mutants, R11 |
| Standard cells (`cells`) | about 145,000, the plan corrected at freeze (first estimate 51,000) | 144,387 (R10), 144,165 after the RTL change | R10 and R11 synthesis |
| Die area (`die_area_um2`) | at most 45,713 um2, the frozen outline | 45,713 um2 (175.293 x 260.780 um) | R10 |
| Setup, sign-off (SS, TT, FF) | no violation | +4.6 ps at SS, +138 ps at TT, +195 ps at FF (`func`) | R10, `make signoff` (R09 alike) |
| Hold, sign-off (SS, TT, FF) | no violation | +1.7 ps at FF, +5.6 ps at SS, +5.7 ps at TT | R10, `make signoff` (R09 alike) |
| Static IR drop, sign-off | 3% | 2.23% VDD, 2.90% VSS (15.6 and 20.3 mV) | R10, `make signoff` (R09 alike) |
| Clock pins and port registers, sign-off | 60 ps slew at TT, 44.45 ps from the mean | pass | R10, `make signoff` (R09 alike) |
| Data slew, sign-off | 320 ps | pass | R10, `make signoff` (R09 alike) |
| DRC, LVS, routing, grid, macros, placement | pass | pass | R10, `make signoff` (R09 alike) |
| Crossings, structure, equivalence, gate-level bench, power | pass | pass | R10, `make signoff` (R09 alike) |
| Final netlist against the RTL | pass | 78 register next states differ on R10 (open); pass on the changed RTL's synthesis | R10; R11 |
| Detailed routing | no violation | 0 after 6 passes, 2 h 25 min | R10 (R09: 2 h 27 min) |
| Detailed-route memory | under 40 GB | 47.7 GB (glibc); 43.0 GB under jemalloc, stopped in pass 1 (open) | R10; R12 |
| ECO hold on the pass-through inputs, FF | at least +5 ps | +1.7 ps; the ECO route did not converge (open) | R10; R13 |
| Utilization (`check_floorplan.py`) | 52% at the start | 58.5% routed, 16 of 16 chains | R10 final block |
| SLVT share (`netlist_shares.py`) | at most 28% | 2.1% | R10 final block |
| Gated flops (`netlist_shares.py`) | at least 90% | 97.6% | R10 final block |
| Four-state reset simulation | no unknown output | pass | R10 (frozen RTL) |
| Scan shift simulation, 16 chains | all pass | all pass (15 chains of 1,426 or 1,427 flops, ring chain of 399) | R10 final block, `scripts/scan_shift.py` |
| Idle over full standard-cell power | at most 15% | 14.8% (8.04 of 54.25 mW) | R10 final block, extracted, TT |
| Partial over full standard-cell power | at most 40% | 38.9% (21.11 of 54.25 mW) | R10 final block, extracted, TT |
| Port registers from the mean arrival (`clock_report.tcl`) | 44.45 ps | 32.0 ps at SS, 32.8 ps at TT (clk) | R10 final block, extracted |

The own checks ran inside R10's `make signoff` on its final block (`base` variant, the block
that sign-off judged) with its extracted parasitics, beside the sign-off run; on R09's final
block (scripts of commit 4a04e18) every one of them gave the same figures. The power of the
three loads, split by clock tree, registers, logic, leakage and SRAMs, is in
`doc/power_loads.rst` (`make power-table` on R10's block).
The SRAM timing rests on a typical-only model with a 10% derate, so every slack is an estimate
in that respect.

## Open items

- The specification budgets the scan ports only in `shift`. In `func` the last flop of each
  chain still drives `scan_out`, so `signoff/yuv_sampler.toml` gives the scan ports a budget of
  0.3 ns in that mode. This is the project's own entry, not a specification limit.
- The `rtl` rows in `signoff/pending`: R10's block is older than the RTL change of R11, which
  makes the check pass on its synthesis. The rows go once a whole `make signoff` builds a block
  from that RTL.
- Detailed routing peaks at 43.0 GB under jemalloc (R12), over the 40 GB goal for a 48 GB
  machine without swap. Until that changes, the route stage needs about 44 GB free and nothing
  else heavy on the machine.
- The ECO's detailed route (R13) reroutes across the die instead of only the cleared nets, and
  did not converge. Routing only the changed nets with every other net held is the next change.
- CI took 21.6 minutes on a clean clone (commit ae92e4a), against the 20 that the requirements
  aim at.
- The committed views under `views/` are R10's. A block built from the changed RTL has other
  views, so its run must be named (`make signoff BLOCK_RUN=R14`, say) and its views committed
  before sign-off's `rebuilt` check can pass on it.
- Release 1.0 waits for a block that is signed off.

## Using the repository

The test command, which CI runs, is

    make ci

It runs two chains side by side. The flow stops at global placement (`make place-global`, ORFS's
`3_3_place_gp.odb`, with the scan chains stitched and no timing repair), and `signoff run --early`
and `scripts/check_floorplan.py --global-placement` then run on that database. On it the check
notes cells in a macro's halo instead of failing them, because legalization has not run yet.
Beside the flow run the model's tests, the bench, coverage and mutants
(`signoff run --only lock,design,bench,coverage,mutants`) and the floorplan check's planted bad
case. The flow takes 8 threads and `signoff` 7 jobs (`CI_FLOW_CORES`, `CI_SIGNOFF_JOBS`). Each
part's log is printed whole when the part ends and kept in `build/ci/`, and `make ci` fails if
any part fails or does not run. A run of `.ci/run` on a clean clone of commit ae92e4a, with an
empty `HOME`, took 21.6 minutes: the flow to global placement took 19.4 and the early run 2.2,
while the bench chain finished in 2.6. Other jobs shared the machine for part of that run. The
20 minutes that the requirements aim at are not quite reached, because the flow to global
placement runs stage after stage (in an earlier run of commit 46ca51b on 9 cores, synthesis
took 7.7 minutes, floorplan 3.6 and global placement 12.0).

The flow's stages are `make synth`, `floorplan`, `place`, `cts`, `route` and `final`, each
building on the last; the final block (variant `base`) is the one that sign-off judges, and
`make views` writes its hand-off views to `build/views/` (with `FINAL_BLOCK` naming another
build's results folder, from that block alone). The LEF and the SS and FF Liberty models are
committed under `views/`, and sign-off's `rebuilt` check holds them equal to the build
(`runs/r10_views.rst`, `doc/integration.rst`). `make eco` runs the scripted ECO
(`flow/scripts/eco.tcl`, then `flow/scripts/eco_route.tcl` for its detailed route) on the
routed block as variant `eco`, and `make signoff-eco` judges that block under
`signoff/yuv_sampler_eco.toml`, which holds it to the final block with a `[frozen]` table.
Both configurations include `signoff/yuv_sampler.common.toml`, and `[files]` in each names the
variant it judges. `make layout-picture` draws the unit picture above from a routed database
(`LAYOUT_ODB`).
`make signoff NUM_CORES=12` builds everything through the final block's GDS and its views
from an empty `build/`, then runs `signoff run` (on `SIGNOFF_JOBS` cores, 10 by default) side by side with the
project's own checks: `check-utilization`, `check-shares` (SLVT and gated-flop shares),
`four-state`, `scan-shift`, `load-power`, `clock-report` and `check-views` (the views against
the block and the floorplan settings). Their logs go to
`build/signoff/full.log` and `build/signoff/own_checks.log`, and `build/signoff/duration.txt`
records the target's wall time with each flow stage's time (`scripts/stage_times.py`): 4 h 53 min
in R10, 4 h 2 min of it the flow. The
target fails if the sign-off command or any own check does; SIGNOFF OPEN, with every miss on a
pending row, exits 0 (R10 ended with status 0). `make grid-study` estimates the
static drop of `flow/scripts/pdn.tcl` on a placed database with the instance power of a
sign-off run (`flow/scripts/grid_study.tcl`); it is a study for choosing the grid, and the
sign-off `ir` check is the judge. `make power-table POWER_RUN=R10` writes
`doc/power_loads.rst`, the power at the three loads that `doc/integration.rst` includes, from
the final block (`POWER_ODB`, `POWER_SPEF`) and the sign-off run that judged it (`SIGNOFF_RUN`).
It took 11 to 13 min on R10's block. Each own check has a planted bad
case under `tests/cases/` that it fails on (`make scan-shift-bad`, `make load-power-bad`,
`make power-table-bad`, `tests/cases/clock/run.sh`, `make check-floorplan-bad`, `make check-views-bad`,
`tests/cases/checks/`).

Detailed routing runs under jemalloc (`ROUTE_MALLOC`, Debian package libjemalloc2) on
`ROUTE_THREADS` = 12 and peaks at about 43 GB on this block (R12), so a 48 GB machine must run
nothing else heavy meanwhile. The thread count hardly changes the peak.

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
