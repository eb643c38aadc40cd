# ============================================================================
# eco_route.tcl
# Detailed route of the ECO's rerouted nets
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco_input.sdc

# Nets that kept their wires stand as they are; the router connects the
# nets that the ECO cleared, and walks the whole die while doing so.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco_route: $unrouted nets to route"
if {$unrouted > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco_input.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
