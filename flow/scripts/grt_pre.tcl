# ============================================================================
# grt_pre.tcl
# Global-route capacity by layer, ahead of the stock global route
# ============================================================================

# The platform derates every routing layer by 0.25. In R06 global routing
# filled M2 and M3 to 38% and left M5 to M7 under 10%, and 80% of detailed
# routing's first-pass violations lay on M2 and M3 (end-of-line keep-out,
# shorts and spacing near pins). Leaving more of M2 and M3 to pin access
# pushes the longer segments up to the empty layers.
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
