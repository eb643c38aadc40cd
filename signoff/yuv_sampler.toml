# ============================================================================
# yuv_sampler.toml
# Sign-off configuration of the flat block
# ============================================================================

include = "signoff/yuv_sampler.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/yuv_sampler/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/yuv_sampler/eco/6_final.odb"
gds   = "build/flow/results/asap7/yuv_sampler/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/yuv_sampler_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/yuv_sampler_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan port budgets in functional mode
# ----------------------------------------------------------------------------

# The specification budgets the scan ports in shift mode only. In func the
# last flop of each chain still drives scan_out, so the flow gives the scan
# ports a budget of a third of a core period, and a ring chain at the ring's.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload_full"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
