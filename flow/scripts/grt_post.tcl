# ============================================================================
# grt_post.tcl
# Port references and repair against the global route, after the stock repair
# ============================================================================

# The port budgets count from a reference register near the mean clock
# arrival (constraints/*.sdc), which the constraints pick when they are
# read. The stage read them as the tree stage wrote them, with the
# placement's estimate of the clock wires; they are read again here with
# the global route's estimate, as sign-off reads them with the extraction.
#
# The stock repair adds its hold buffers after its last slew repair. In R15
# a hold buffer (HB4xp67) in sequencer lane 1 drove its load at 326.8 ps
# against 320 ps at SS, so slew is repaired again (with SLEW_MARGIN), then
# setup and hold with the stage's margins (grt_pre.tcl), and the changed
# cells are legalised and their nets routed again.
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/flow.sdc
estimate_parasitics -global_routing

global_route -start_incremental
repair_design_helper
estimate_parasitics -global_routing
repair_timing_helper
# The hold repair just above adds buffers too: in R20 one of its 52
# (hold18171, an HB4xp67 in sequencer lane 1) drove 326.5 ps at SS in the
# final report. In R22 a repair right after it, with the stage's 20% slew
# margin (256 ps), found no violation on the global route's estimate, and
# the placement's estimate read the same buffer at 259 ps. R22's global
# route repeats R20's figures, so R20's extraction gave that buffer at least
# 1.26 times the estimate. The last repair therefore works
# to GRT_POST_SLEW_MARGIN (35%, 208 ps), which covers up to 1.54 times; on
# R22's global-route block 40 driver pins lie over 208 ps in the placement's
# estimate.
set last_repair_args "-verbose"
append_env_var last_repair_args CAP_MARGIN -cap_margin 1
lappend last_repair_args -slew_margin $::env(GRT_POST_SLEW_MARGIN)
append_env_var last_repair_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
log_cmd repair_design {*}$last_repair_args
# The slew repair resizes and buffers without regard to timing, so timing is
# repaired once more with the stage's margins, and the slew of the buffers
# that this adds is repaired to the same margin. On R24's global route this
# order gave +20.09 ps of setup and +10.00 ps of hold in the flow's view
# before legalisation, where the slew repair as the last step left -17.50 ps
# and -11.31 ps (runs/r24_make_signoff.rst, section 3).
estimate_parasitics -global_routing
repair_timing_helper
estimate_parasitics -global_routing
log_cmd repair_design {*}$last_repair_args
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_post.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
