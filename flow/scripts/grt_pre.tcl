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

# The global route's repair aims above zero. In R15 the worst setup slack
# fell by 16.7 ps from the global route's estimate (+0.16 ps) to the
# extracted block (-16.5 ps), and a pass-through input's hold fell from at
# least the 10 ps margin to -4.2 ps at FF. On R15's global route a hold
# margin of 15 ps put 4,390 endpoints under it, most of them scan inputs of
# flops that sign-off's shift mode passes, so hold keeps 10 ps here and the
# port paths gain from their references read again (grt_post.tcl). The
# other stages keep SETUP_SLACK_MARGIN and HOLD_SLACK_MARGIN.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN)  $::env(GRT_HOLD_SLACK_MARGIN)
puts "grt_pre: repair margins setup $::env(SETUP_SLACK_MARGIN) ps, hold $::env(HOLD_SLACK_MARGIN) ps"
