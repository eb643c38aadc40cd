# yuv_sampler

`yuv_sampler` is the anisotropic 4:2:0 YUV sampler of a GPU texture unit, built as one flat
ASAP7 block with eight 128x64 two-port SRAMs for 1.125 GHz (0.889 ns at SS, 0.63 V, 100 C).
Each of its two lanes takes one pixel of an 8- or 10-bit semi-planar surface, walks up to 16
anisotropic probes in the luma and chroma planes, filters them bilinearly, converts them to RGB
with a programmable matrix and returns the weighted average as RGBA FP16. A configuration ring on
its own 250 MHz clock loads descriptors and coefficients, and a 521-bit load-return bus passes
through the block in exactly two register stages.

![Placed layout](runs/layout_placed.png)

The block is not signed off. The RTL, reference model, testbench and constraints are complete,
and the flow reaches placement with timing repair, where setup at SS is within 4 ps of the
clock. The clock tree, routing, GDS and the whole sign-off run are the next work. The block is
also 2.8 times the specification's estimate of 51,000 cells (run R01 explains why), which stands
as an open item in `signoff/pending`.

## Targets and results

Each figure names the run that made it. Run records are in `runs/` and the run table in
`runs/run_table.rst`. Bench figures come from `signoff run --only lock,design,bench,coverage,mutants`
on commit 251d97c (RTL of 452c56b).

| Target | Limit | Result | Run |
|---|---|---|---|
| Probe rate, full load (`probe_rate_pct`) | at least 95 | 100 | bench `workload_full` |
| Isotropic quad (`iso_quad_cycles`) | at most 3.0 | 2.66 | bench `iso_quads` |
| Bench runs on RTL | all pass | 12 of 12 | bench |
| Line and branch coverage | 90% | 100% and 100% | coverage |
| Mutants caught | 85% and 70% | 96.7% (29 of 30) and 100% | mutants |
| Standard cells | about 51,000 | 144,579 (open) | R04 |
| Placed setup WNS at SS, `func` | -44 ps or better | -3.8 ps (TNS -10.4 ps) | R04 |
| Global route overflow after placement | none | none | R04 |
| Early sign-off (`--early`) | PARTIAL, no failure | PARTIAL, no failure | R04 |
| Floorplan and scan targets (`check_floorplan.py`) | pass | pass, 16 chains, 52.0% | R04 |
| SLVT share | at most 28% | 0.9% placed | R04 |
| Gated flops | at least 90% | 97.7% | R04, `scripts/netlist_shares.py` |
| Four-state reset simulation | no unknown output | pass | commit 452c56b |
| Setup and hold at SS and FF, 5% OCV | no violation | not run | |
| Power, idle and partial over full | 15% and 40% | not run | |
| DRC, LVS, IR drop, scan shift simulation | clean, 3% | not run | |

R04 used the flow of commit 251d97c on the RTL of commit 452c56b. Its SRAM timing rests on a
typical-only model with a 10% derate, so its slack is an estimate.

## Open items

- The cell count is 2.8 times the specification's estimate. The locked limits give
  `cells = 102000`, twice the specification's 51,000, so the sign-off size check (1.5 times the
  locked figure) passes while the specification's figure is missed; `signoff/pending` lists it.
- The specification budgets the scan ports only in `shift`. In `func` the last flop of each
  chain still drives `scan_out`, so `signoff/yuv_sampler.toml` gives the scan ports a budget of
  0.3 ns in that mode. This is the project's own entry, not a specification limit.
- The clock tree script (`flow/scripts/clock.tcl`) has not run yet, and no ECO script exists.
- Hold, the FF corner, power, IR drop, DRC, LVS and the scan shift simulation have not run.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model's tests, the bench, coverage and mutants through `signoff`, the flow through
global placement and timing repair, `signoff run --early` on the placed database, and
`scripts/check_floorplan.py` on that database and on its planted bad case.
`make synth`, `make floorplan` and `make place` run the flow stages, and `make signoff` runs the
whole sign-off.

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
