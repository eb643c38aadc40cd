# ============================================================================
# route_schedule.tcl
# Detailed route with an explicit pass schedule (a study, make route-study)
# ============================================================================

# The stock router picks its passes itself: three passes that rip up every
# window, then passes on the windows with violations. On this block each of
# the first four passes ran through the whole die (runs R20 and R22), so
# this script runs the passes of ROUTE_SCHEDULE instead, one
# drt::step_dr each, and stops after the first pass that leaves no
# violation. Each entry is
#   size offset mazeEndIter drcCost markerCost fixedShapeCost markerDecay ripupMode followGuide
# in the router's own terms (size and offset in gcells; ripupMode 1 rips up
# every net of a window, 0 only the nets of its violations). The stock
# router's first passes are {7 0 3 8 0 8 0.95 1 1}, {7 -2 3 8 8 8 0.95 1 1}
# and {7 -5 3 8 8 8 0.95 1 1}, and its first pass on violations only is
# {7 0 8 8 32 16 0.95 0 0}: read with a debugger on ORFS's gcd design, where
# this script with those entries gave the stock router's violation counts.

utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source_step_tcl PRE DETAIL_ROUTE
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -single_step_dr

set pass 0
foreach step $::env(ROUTE_SCHEDULE) {
  if {[llength $step] != 9} {
    error "route_schedule: entry {$step} has [llength $step] values, expected 9"
  }
  puts "route_schedule: pass $pass args $step start [clock format [clock seconds] -format %H:%M:%S]"
  drt::step_dr {*}$step
  set violations [drt::detailed_route_num_drvs]
  puts "route_schedule: pass $pass violations $violations end [clock format [clock seconds] -format %H:%M:%S]"
  incr pass
  if {$violations == 0} {
    break
  }
}
drt::step_end
if {$violations != 0} {
  error "route_schedule: $violations violations after the last pass"
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
