# ============================================================================
# yuv_sampler.toml
# Sign-off configuration of the judged block
# ============================================================================

include  = ["signoff/yuv_sampler.limits.toml", "signoff/yuv_sampler.common.toml"]
design   = "design.json"
patience = 4

# The flow variant whose final block sign-off judges: the flow's final block
# (variant base). yuv_sampler_eco.toml judges the ECO block instead.
[vars]
variant = "base"
