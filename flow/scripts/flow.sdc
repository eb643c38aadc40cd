# ============================================================================
# flow.sdc
# Functional constraints with scan_en free, for the flow
# ============================================================================

source $::env(FUNC_SDC)

# The flow times scan_en and the shift paths at the core clock, so that the
# chains get hold repair. Sign-off holds scan_en by case analysis instead.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# The ring registers see scan_en across the clock boundary, which has no
# fixed phase. scan_en is static outside shift, where both clocks run at
# 10 ns, so its paths into the ring domain are left out here.
set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]

# Before the tree, a clock gate's clock pin is given its place in the built
# tree: one gate delay (about 100 ps at SS) ahead of the flops it feeds, so
# that placement and its repair see the enable paths as they will be. Once
# the tree is built the clocks are propagated and this latency is removed.
set gate_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_clock_latency $gate_clock_pins
} else {
  set_clock_latency -100 $gate_clock_pins
}
