# ============================================================================
# yuv_sampler.toml
# Sign-off configuration of the judged block
# ============================================================================

include  = ["signoff/yuv_sampler.limits.toml", "signoff/yuv_sampler.common.toml"]
design   = "design.json"
patience = 4

# The flow variant whose final block sign-off judges: the flow's final block
# (variant base), against which the [frozen] table finds no change. -D
# variant=eco judges the ECO block, which make eco builds from it by adding
# to it.
[vars]
variant = "base"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/yuv_sampler/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/yuv_sampler/$variant/6_final.odb"
gds   = "build/flow/results/asap7/yuv_sampler/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against the routed block
# ----------------------------------------------------------------------------

# The ECO only adds to the flow's final block: pins and outline stay, and
# the logic changes only by buffers, sizes and threshold swaps.
[frozen]
start  = "build/flow/results/asap7/yuv_sampler/base/6_final.odb"
keep   = ["logic", "pins", "outline"]
reason = "the ECO repairs the routed block of the frozen RTL in place"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# make views writes these from the judged block into build/views/.
[[rebuilt]]
committed = "views/yuv_sampler.lef"
built     = "build/views/yuv_sampler.lef"

[[rebuilt]]
committed = "views/yuv_sampler_ss.lib"
built     = "build/views/yuv_sampler_ss.lib"

[[rebuilt]]
committed = "views/yuv_sampler_ff.lib"
built     = "build/views/yuv_sampler_ff.lib"
