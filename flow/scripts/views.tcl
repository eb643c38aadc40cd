# ============================================================================
# views.tcl
# Timing model and abstract of the final block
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
set_drive 0 [all_inputs]

set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
write_timing_model -library_name yuv_sampler_$corner $views/yuv_sampler_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/yuv_sampler.lef
}
