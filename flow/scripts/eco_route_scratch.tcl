# ============================================================================
# eco_route_scratch.tcl
# Detailed route of the changed nets, every other net held as fixed shapes
# ============================================================================

# The scratch design (eco_def.py hold) holds every routed net that the ECO
# left alone as a special net, so the router connects only the changed
# nets, around the block's wires as they stand.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_5_eco_scratch.def
read_guides $::env(RESULTS_DIR)/5_5_eco_nets.guide

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -droute_end_iter 64 -verbose 1
write_def $::env(RESULTS_DIR)/5_5_eco_scratch_routed.def

# The scratch design's count is not the block's: the router leaves out the
# corner spacing to held nets, and a corner guard (eco_def.py) is no shape of
# the block. In R27's second round the route kept one violation for 40
# passes. So a violation left here does not stop the stage; the router's own
# check of the wired block (eco_drc.tcl) judges the new wires, and the next
# round routes again each net that it finds in a violation.
set violations [drt::detailed_route_num_drvs]
puts "eco_route_scratch: $violations violations after the route in the scratch design ($::env(REPORTS_DIR)/5_5_eco_drc.rpt)"
