# ============================================================================
# yuv_sampler.toml
# Sign-off configuration of the flow's final block
# ============================================================================

include  = ["signoff/yuv_sampler.limits.toml", "signoff/yuv_sampler.common.toml"]
design   = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/yuv_sampler/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/yuv_sampler/base/6_final.odb"
gds   = "build/flow/results/asap7/yuv_sampler/base/6_final.gds"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# make views writes these from the final block into build/views/.
[[rebuilt]]
committed = "views/yuv_sampler.lef"
built     = "build/views/yuv_sampler.lef"

[[rebuilt]]
committed = "views/yuv_sampler_ss.lib"
built     = "build/views/yuv_sampler_ss.lib"

[[rebuilt]]
committed = "views/yuv_sampler_ff.lib"
built     = "build/views/yuv_sampler_ff.lib"
