# yuv_sampler

`yuv_sampler` is the anisotropic 4:2:0 YUV sampler of a GPU texture unit, built as one flat
ASAP7 block with eight 128x64 two-port SRAMs for 1.125 GHz (0.889 ns at SS, 0.63 V, 100 C).
Each of its two lanes takes one pixel of an 8- or 10-bit semi-planar surface, walks up to 16
anisotropic probes in the luma and chroma planes, filters them bilinearly, converts them to RGB
with a programmable matrix and returns the weighted average as RGBA FP16. A configuration ring on
its own 250 MHz clock loads descriptors and coefficients, and a 521-bit load-return bus passes
through the block in exactly two register stages.

![Placed layout, run R06, cells coloured by unit](runs/layout_placed.png)

The block is not signed off. The RTL is frozen (commit 3d4028c), and so is the outline: a die
of 175.293 x 260.780 um (45,713 um2), which 52% utilization gave the frozen netlist. Run R06
took it through detailed routing (no violation left) and the GDS, and the whole `signoff run`
on that block ends in SIGNOFF FAIL: 23 checks pass, including DRC, LVS, routing, equivalence,
crossings and the gate-level bench, while static IR drop (15.9% against 3%), setup (-7.9 ps at
SS), hold (-3.4 ps on one endpoint), clock slew and one port register's skew, and slew on the
scan enable tree fail (`runs/r06_routed_signoff.rst`). Each miss stands in `signoff/pending`.
The block is also 2.8 times the specification's estimate of 51,000 cells (run R01 explains
why), which stands as an open item there too.

Run R08 (`runs/r08_power_grid.rst`) rebuilt the block from synthesis with a denser power grid
(core M6 to M9 at 10.8 um and M6/M7 straps over each SRAM, which the project's grid study puts
at 1.7% of static drop on R06's placement, against 15.8% for R06's grid), a 20% slew margin,
M2/M3 derated at global route and leaf-only clock-pin moves. Its global route has no overflow
and setup -5.7 ps at SS (R06: -20.9 ps), and detailed routing ended with no violation after
2 h 30 min. Its final report, ECO and sign-off have not run, so sign-off has not judged R08.

![Routed layout, run R06](runs/layout_routed.png)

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
| Standard cells | about 51,000 | 144,387 (open) | R06 |
| Setup at SS, sign-off | no violation | -7.9 ps, 11 endpoints (open) | R06 routed, whole sign-off |
| Hold, sign-off | no violation | -3.4 ps at SS, -2.0 ps at TT, one endpoint (open) | R06 routed, whole sign-off |
| Static IR drop, sign-off | 3% | 15.9% VDD, 14.8% VSS (open) | R06 routed, whole sign-off |
| Clock pin slew at TT, sign-off | 60 ps | 308 ps on 4 pins (open) | R06 routed, whole sign-off |
| Port registers from the mean arrival, sign-off | 44.45 ps | 44.9 ps on one register at SS (open) | R06 routed, whole sign-off |
| Data slew, sign-off | 320 ps | 378 ps, 53 pins at SS on the scan enable tree (open) | R06 routed, whole sign-off |
| DRC, LVS, routing, grid, macros, placement | pass | pass | R06 routed, whole sign-off |
| Crossings, structure, equivalence, gate-level bench | pass | pass | R06 routed, whole sign-off |
| Final netlist against the RTL | pass | 78 register next states differ (open, tool row) | R06 routed, whole sign-off |
| Detailed routing | no violation | 0 after 5 passes, 2 h 5 min | R06 |
| Utilization (`check_floorplan.py`) | 52% at the start | 58.4% routed, 16 of 16 chains | R06 routed |
| SLVT share (`netlist_shares.py`) | at most 28% | 2.2% | R06 routed |
| Gated flops (`netlist_shares.py`) | at least 90% | 97.6% | R06 routed |
| Four-state reset simulation | no unknown output | pass | commit 3d4028c (frozen RTL) |
| Scan shift simulation, 16 chains | all pass | all pass (15 chains of 1,426 or 1,427 flops, ring chain of 399) | R06 routed, `scripts/scan_shift.py` |
| Idle over full standard-cell power | at most 15% | 14.6% (7.97 of 54.44 mW) | R06 routed, extracted, TT |
| Partial over full standard-cell power | at most 40% | 38.8% (21.11 of 54.44 mW) | R06 routed, extracted, TT |

The own checks ran on R06's routed database (`base` variant) with extracted parasitics. The
ECO stage (`make eco`) was not finished on it: its detailed route redid the whole block and was
stopped by the kernel for lack of memory, so the block judged is the one before the ECO. The
SRAM timing rests on a typical-only model with a 10% derate, so every slack is an estimate in
that respect.

## Open items

- The cell count is 2.8 times the specification's estimate. The locked limits give
  `cells = 102000`, twice the specification's 51,000, so the sign-off size check (1.5 times the
  locked figure) passes while the specification's figure is missed; `signoff/pending` lists it.
- The specification budgets the scan ports only in `shift`. In `func` the last flop of each
  chain still drives `scan_out`, so `signoff/yuv_sampler.toml` gives the scan ports a budget of
  0.3 ns in that mode. This is the project's own entry, not a specification limit.
- The sign-off `rtl` check finds 78 registers (top bits of the carry-save accumulators in
  `convert_accumulate`) whose next-state functions differ from the RTL when register values
  are free. They read sign-extension flops that synthesis merged because they load the same
  value, which the check's pairing by name does not follow. Every output is proved equal, and
  the sign-off `gatesim` check passes on the synthesized and the globally routed netlist of R06
  (24 of 24 items); `signoff/pending` lists it as a tool limitation.
- R06's whole sign-off fails on IR drop, setup, hold, clock slew, one port register's skew and
  the scan enable tree's slew (figures above, rows in `signoff/pending`). Each row says what
  changed since (R08's grid, margins and clock-pin moves); none of it is signed off yet.
- The sign-off `rtl` check stays a tool row: signoff 1.6d gives the same 78 registers.
- `make signoff` from a clean checkout has not run whole yet. The stages measured in R08 on 12
  threads: 5 minutes for synthesis and scan, 4 for the floorplan, 27 for placement, 17 for the
  tree, 26 for global routing and 150 for detailed routing. With the final
  report, the ECO and `signoff run`, the whole target needs about six hours.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model's tests, the bench, coverage and mutants through `signoff`, the flow through
global placement and timing repair, `signoff run --early` on the placed database, and
`scripts/check_floorplan.py` on that database and on its planted bad case. A run of `.ci/run`
on a clean clone took 39 minutes on 8 threads (commit 60490a4).

The flow's stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `final` and `eco`,
each building on the last, and `make views` writes the hand-off views to `build/views/`.
`make signoff NUM_CORES=12` builds everything through the ECO stage from an empty `build/`,
then runs `signoff run` (on `SIGNOFF_JOBS` cores, 10 by default) side by side with the
project's own checks: `check-utilization`, `check-shares` (SLVT and gated-flop shares),
`four-state`, `scan-shift`, `load-power` and `clock-report`. Their logs go to
`build/signoff/full.log` and `build/signoff/own_checks.log`, and `build/signoff/duration.txt`
records the target's wall time with each flow stage's time (`scripts/stage_times.py`). The
target fails if the sign-off verdict or any own check does. `make grid-study` estimates the
static drop of `flow/scripts/pdn.tcl` on a placed database with the instance power of a
sign-off run (`flow/scripts/grid_study.tcl`); it is a study for choosing the grid, and the
sign-off `ir` check is the judge. Each own check has a planted bad
case under `tests/cases/` that it fails on (`make scan-shift-bad`, `make load-power-bad`,
`tests/cases/clock/run.sh`, `make check-floorplan-bad`, `tests/cases/checks/`).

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
