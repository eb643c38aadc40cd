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

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.u_node.commit_request"]
reason = "commit request, a level of the four-phase handshake, into u_request_sync in the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.u_commit.commit_acknowledge"]
reason = "commit acknowledge, a level of the four-phase handshake, into u_acknowledge_sync in the ring domain"

[[crossing]]
scheme = "qualified"
from   = ["u_config.u_node.alpha", "u_config.u_node.aniso_limit", "u_config.u_node.c_offset",
          "u_config.u_node.g_coefficient[*].value", "u_config.u_node.lod_bias", "u_config.u_node.lod_max",
          "u_config.u_node.lod_min", "u_config.u_node.shadow", "u_config.u_node.y_offset"]
reason = "shadow registers, held by the ring from the request until the acknowledge returns; the pending set's clock gate opens on the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.meta", "u_core_reset.rst_n_out"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.meta", "u_ring_reset.rst_n_out"]
modes  = ["func"]
reason = "ring reset, asserted asynchronously and released through reset_sync"
