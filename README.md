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
of 175.293 x 260.780 um (45,713 um2), which 52% utilization gave the frozen netlist. The flow
builds the clock tree on clock gates cloned beside their flops and reaches global routing with
no overflow, setup 20.9 ps short on seven endpoints at SS and hold met at FF (run R06). Detailed
routing, the GDS and the whole sign-off run have not finished yet. The block is also 2.8 times
the specification's estimate of 51,000 cells (run R01 explains why), which stands as an open
item in `signoff/pending`.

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
| Setup at SS, `func`, flow's estimate | no violation | -20.9 ps, 7 endpoints (open) | R06, global route |
| Hold at FF, flow's estimate | no violation | +10.0 ps | R06, global route |
| Global route overflow | none | none, 21% of resources | R06 |
| Port registers from the mean clock arrival | 44.5 ps | 32.0 ps or less at SS, TT and FF | R06, `make clock-report` |
| Clock pin slew at TT | 60 ps | 303 ps and 121 ps on two registers (open; the flow moves them since 68782b1, not rerun) | R06, `make clock-report` |
| Crossings, structure, equivalence to synthesis, gate-level bench | pass | pass | sign-off `--only` on R06's global route |
| Final netlist against the RTL | pass | 78 register next states differ (open, tool row) | sign-off `--only rtl` on R06's global route |
| Utilization at the floorplan | 52% at the start | 52.0% | R06, floorplan log |
| SLVT share (`netlist_shares.py`) | at most 28% | 2.2% | R06 global route |
| Gated flops (`netlist_shares.py`) | at least 90% | 97.6% | R06 global route |
| Four-state reset simulation | no unknown output | pass | commit 3d4028c (frozen RTL) |
| Scan shift simulation, 16 chains | all pass | all pass (15 chains of 1,426 or 1,427 flops, ring chain of 399) | R06 global route, `scripts/scan_shift.py` |
| Idle over full standard-cell power | at most 15% | 13.4% (7.04 of 52.43 mW) | R06 global route, estimated parasitics |
| Partial over full standard-cell power | at most 40% | 37.9% (19.89 of 52.43 mW) | R06 global route, estimated parasitics |
| Setup and hold with extracted parasitics, DRC, LVS, IR drop | clean, 3% | not run | |

The power ratios, the scan simulation and the clock report ran on databases before detailed
routing, so they will be repeated on the routed block. The SRAM timing rests on a typical-only
model with a 10% derate, so every slack is an estimate in that respect.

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
- R06's detailed routing (stopped in its second pass, 20,796 violations left), the GDS, the
  ECO stage (`flow/scripts/eco.tcl`, not run yet), the hand-off views and the whole sign-off run
  are outstanding, and so is a `make signoff` from a clean checkout. Detailed routing of this
  block held up to 45 GB on 12 threads, which is about all of a 48 GB machine, and R05's router
  was stopped by the kernel for lack of memory.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model's tests, the bench, coverage and mutants through `signoff`, the flow through
global placement and timing repair, `signoff run --early` on the placed database, and
`scripts/check_floorplan.py` on that database and on its planted bad case. A run of `.ci/run`
on a clean clone took 39 minutes on 8 threads (commit 60490a4).

The flow's stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `final` and `eco`,
each building on the last, and `make views` writes the hand-off views to `build/views/`.
`make signoff` builds everything through the ECO stage, runs `signoff run` and then the
project's own checks: `check-utilization`, `check-shares` (SLVT and gated-flop shares),
`four-state`, `scan-shift`, `load-power` and `clock-report`. Each own check has a planted bad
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
