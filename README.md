# yuv_sampler

`yuv_sampler` is the anisotropic 4:2:0 YUV sampler of a GPU texture unit, built as one flat
ASAP7 block with eight 128x64 two-port SRAMs for 1.125 GHz (0.889 ns at SS, 0.63 V, 100 C).
Each of its two lanes takes one pixel of an 8- or 10-bit semi-planar surface, walks up to 16
anisotropic probes in the luma and chroma planes, filters them bilinearly, converts them to RGB
with a programmable matrix and returns the weighted average as RGBA FP16. A configuration ring on
its own 250 MHz clock loads descriptors and coefficients, and a 521-bit load-return bus passes
through the block in exactly two register stages.

![Placed layout, run R06, cells coloured by unit](runs/layout_placed.png)

The block is not signed off, and nothing fails at sign-off but the open items below. The RTL is
frozen (commit 3d4028c), and so is the outline: a die of 175.293 x 260.780 um (45,713 um2),
which 52% utilization gave the frozen netlist. Run R10 (`runs/r10_make_signoff.rst`) is one
whole `make signoff NUM_CORES=12` from a clean checkout of commit bbe41d5 (empty `build/` and
`HOME`): the flow through the final block's GDS in 4 h 2 min, then `signoff run` beside the
own checks, 4 h 53 min in all. Sign-off ends in SIGNOFF OPEN: 28 checks pass, setup, hold,
slew, IR drop (VDD 2.23%, VSS 2.90% against 3%), clocks, DRC, LVS and routing among them, and
the `rtl` check stays open on its tool row in `signoff/pending`; every own check passes. The
planned size is about 145,000 cells, corrected at freeze from the first estimate of 51,000
(section 2 of the specification and run R01 give why). R10 repeats R09 (`runs/r09_clean_signoff.rst`, a
clean build of commit 62f28ab) figure for figure.

The grid, margins and clock-pin moves that cleared R06's misses came in at commits c34d304 to
789017f: core M6 to M9 at 10.8 um and M6/M7 straps over each SRAM (R06's grid read 15.9% of
static drop), a 20% slew margin in every repair, M2/M3 derated at global route and clock-pin
moves onto leaves only (`runs/r08_power_grid.rst`). R09 repeats R08 exactly through detailed
routing, and R10 repeats R09.

![Routed layout, run R09, from the flow's final report; R10's image is the same file](runs/layout_routed_r09.png)

## Targets and results

Each figure names the run that made it. Run records are in `runs/` and the run table in
`runs/run_table.rst`. Bench, coverage and mutant figures come from
`signoff run --only lock,design,bench,coverage,mutants` on commit 3d4028c, the frozen RTL.

| Target | Limit | Result | Run |
|---|---|---|---|
| Probe rate, full load (`probe_rate_pct`) | at least 95 | 100 | bench `workload_full` |
| Isotropic quad (`iso_quad_cycles`) | at most 3.0 | 2.66 | bench `iso_quads` |
| Bench runs on RTL | all pass | 12 of 12 (15 parts) | bench |
| Line and branch coverage | 90% | 100% and 100% | coverage |
| Mutants caught | 85% and 70% | 100% (30 of 30) and 100% (20 of 20) | mutants |
| Standard cells (`cells`) | about 145,000, the plan corrected at freeze (first estimate 51,000) | 144,387 | R06 and R10 synthesis |
| Die area (`die_area_um2`) | at most 45,713 um2, the frozen outline | 45,713 um2 (175.293 x 260.780 um) | R10 |
| Setup, sign-off (SS, TT, FF) | no violation | +4.6 ps at SS, +138 ps at TT, +195 ps at FF (`func`) | R10, `make signoff` (R09 alike) |
| Hold, sign-off (SS, TT, FF) | no violation | +1.7 ps at FF, +5.6 ps at SS, +5.7 ps at TT | R10, `make signoff` (R09 alike) |
| Static IR drop, sign-off | 3% | 2.23% VDD, 2.90% VSS (15.6 and 20.3 mV) | R10, `make signoff` (R09 alike) |
| Clock pins and port registers, sign-off | 60 ps slew at TT, 44.45 ps from the mean | pass | R10, `make signoff` (R09 alike) |
| Data slew, sign-off | 320 ps | pass | R10, `make signoff` (R09 alike) |
| DRC, LVS, routing, grid, macros, placement | pass | pass | R10, `make signoff` (R09 alike) |
| Crossings, structure, equivalence, gate-level bench, power | pass | pass | R10, `make signoff` (R09 alike) |
| Final netlist against the RTL | pass | 78 register next states differ (open, tool row) | R10, `make signoff` (R09 alike) |
| Detailed routing | no violation | 0 after 6 passes, 2 h 25 min | R10 (R09: 2 h 27 min) |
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
block (scripts of commit 4a04e18) every one of them gave the same figures.
The SRAM timing rests on a typical-only model with a 10% derate, so every slack is an estimate
in that respect.

## Open items

- The specification budgets the scan ports only in `shift`. In `func` the last flop of each
  chain still drives `scan_out`, so `signoff/yuv_sampler.toml` gives the scan ports a budget of
  0.3 ns in that mode. This is the project's own entry, not a specification limit.
- The sign-off `rtl` check finds 78 registers (top bits of the carry-save accumulators in
  `convert_accumulate`) whose next-state functions differ from the RTL when register values
  are free. They read sign-extension flops that synthesis merged because they load the same
  value, which the check's pairing by name does not follow. Every output is proved equal, and
  the sign-off `gatesim` check passes on the synthesized and the final netlist of R10
  (24 of 24 items); `signoff/pending` lists it as a tool limitation (signoff 1.6d, R06, R09
  and R10 alike).
- The ECO stage (`make eco`) is not used for the block that sign-off judges. In R09 its legalisation
  moved the neighbours of 75 new buffers, 3,197 nets lost their wires, and its incremental
  global route alone ran over 20 minutes; holding unchanged cells in place during that
  legalisation is the next change to it.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model's tests, the bench, coverage and mutants through `signoff`, the flow through
global placement and timing repair, `signoff run --early` on the placed database, and
`scripts/check_floorplan.py` on that database and on its planted bad case. A run of `.ci/run`
on a clean clone took 43 minutes on 8 threads (CI's run at commit bbe41d5).

The flow's stages are `make synth`, `floorplan`, `place`, `cts`, `route` and `final`, each
building on the last; the final block (variant `base`) is the one that sign-off judges, and
`make views` writes its hand-off views to `build/views/` (with `FINAL_BLOCK` naming another
build's results folder, from that block alone). The LEF and the SS and FF Liberty models are
committed under `views/`, and sign-off's `rebuilt` check holds them equal to the build
(`runs/r10_views.rst`, `doc/integration.rst`). `make eco` runs the scripted ECO
(`flow/scripts/eco.tcl`) on the routed block as variant `eco`, for misses that sign-off finds;
`[files]` in `signoff/yuv_sampler.toml` then names that variant.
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
sign-off `ir` check is the judge. Each own check has a planted bad
case under `tests/cases/` that it fails on (`make scan-shift-bad`, `make load-power-bad`,
`tests/cases/clock/run.sh`, `make check-floorplan-bad`, `make check-views-bad`,
`tests/cases/checks/`).

Detailed routing needs about 45 GB on 12 threads. On a 48 GB machine, add swap or give
`NUM_CORES` a lower value for the route stage.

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
