# ============================================================================
# view_session.tcl
# Final block at one corner, as the views see it
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/flow.sdc
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The SDC's driving cell would be counted into every arc of the model, and
# the integrator's own driver then a second time, so the inputs are ideal.
# set_drive alone leaves the driving cell in force (R10: 46 ps of BUFx2 at
# pix_req_valid and 72 ps at clk stayed in the model), so the cell is
# cleared first.
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
}
set_drive 0 [all_inputs]
