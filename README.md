# yuv_sampler

`yuv_sampler` is the anisotropic 4:2:0 YUV sampler of a GPU texture unit, built as one flat
ASAP7 block with eight 128x64 two-port SRAMs for 1.125 GHz (0.889 ns at SS, 0.63 V, 100 C).
Each of its two lanes takes one pixel of an 8- or 10-bit semi-planar surface, walks up to 16
anisotropic probes in the luma and chroma planes, filters them bilinearly, converts them to RGB
with a programmable matrix and returns the weighted average as RGBA FP16. A configuration ring on
its own 250 MHz clock loads descriptors and coefficients, and a 521-bit load-return bus passes
through the block in exactly two register stages.

![Placed layout](runs/layout_placed.png)

The block is not signed off. The RTL, model, testbench and constraints are complete; the
physical flow reaches global placement and timing repair, and routing and the whole sign-off run
are the next work.

## Targets and results

Each figure names the run that made it; run records are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Probe rate, full load (`probe_rate_pct`) | at least 95 | 100 | bench `workload_full`, commit RESULTCOMMIT |
| Isotropic quad (`iso_quad_cycles`) | at most 3.0 | 2.66 | bench `iso_quads`, commit RESULTCOMMIT |
| Bench runs on RTL | all pass | 12 of 12 | `make bench`, commit RESULTCOMMIT |
| Mutants | 85% and 70% | 30 of 30, 20 of 20 | `make bench`, commit RESULTCOMMIT |
| Line and branch coverage | 90% | COVERAGE | `make bench`, commit RESULTCOMMIT |
| Standard cells | about 51,000 | CELLS (open) | R02 |
| SLVT share | at most 28% | SLVTSHARE | R02, `scripts/netlist_shares.py` |
| Gated flops | at least 90% | GATEDSHARE | R02, `scripts/netlist_shares.py` |
| Placed setup WNS at SS, func | -44 ps or better | PLACEDWNS | PLACEDRUN |
| Early sign-off (`--early`) | PARTIAL with no failure | EARLY | PLACEDRUN |
| Setup and hold at SS and FF, 5% OCV | no violation | not run | |
| Power, idle and partial over full | 15% and 40% | not run | |
| DRC, LVS, IR drop | clean, 3% | not run | |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model's tests, the bench, coverage and mutants through `signoff`, the flow through
global placement, `signoff run --early` on the placed database and `scripts/check_floorplan.py`.
`make synth`, `make floorplan` and `make place` run the flow stages, and `make signoff` runs the
whole sign-off.

The project needs the installed `signoff` command, which is its sign-off, together with Yosys,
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
