# ============================================================================
# eco_route.tcl
# The changed nets' new wires into the ECO block, then fill
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco_input.sdc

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

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco_input.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
