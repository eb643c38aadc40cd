# ============================================================================
# eco_route.tcl
# The changed nets' new wires into the ECO block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_INPUT) 5_4_eco_input.sdc

# Wires from the scratch design's route (eco_route_scratch.tcl), encoded by
# eco_def.py wires. Every other net keeps the wires of the routed block.
source $::env(RESULTS_DIR)/5_5_eco_wires.tcl

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco_route: [$net getName] has no wires"
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco_route: $unrouted nets without wires"
}

# The router's own check of this block (eco_drc.tcl) and the fill
# (eco_fill.tcl) read it.
write_db $::env(RESULTS_DIR)/5_6_eco_wired.odb
