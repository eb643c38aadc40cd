# ============================================================================
# eco_fill.tcl
# Antenna check and fill of the wired ECO block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_wired.odb 5_4_eco_input.sdc

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco_input.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
