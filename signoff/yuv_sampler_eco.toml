# ============================================================================
# yuv_sampler_eco.toml
# Sign-off configuration of the ECO block
# ============================================================================

name     = "yuv_sampler"
include  = ["signoff/yuv_sampler.limits.toml", "signoff/yuv_sampler.common.toml"]
design   = "design.json"
patience = 4

# The ECO block, which make eco builds from the flow's final block
[vars]
variant = "eco"

# ----------------------------------------------------------------------------
# Frozen against the routed block
# ----------------------------------------------------------------------------

# The ECO only adds to the flow's final block: pins and outline stay, and
# the logic changes only by buffers, sizes and threshold swaps.
[frozen]
start  = "build/flow/results/asap7/yuv_sampler/base/6_final.odb"
keep   = ["logic", "pins", "outline"]
reason = "the ECO repairs the routed block of the frozen RTL in place"
