# ============================================================================
# route_gcells.tcl
# Coarser gcell grid for the detailed router
# ============================================================================

# The router works in windows of seven gcells plus a fixed margin, and it
# holds every window of a batch until the batch ends. On the global route's
# grid of 0.57 um the margin is most of each window, so the grid is widened
# by ROUTE_GCELL_SCALE before the router reads it.
set scale $::env(ROUTE_GCELL_SCALE)
if {$scale == 1} {
  return
}

set block [ord::get_db_block]
set grid [$block getGCellGrid]

set xs [$grid getGridX]
set ys [$grid getGridY]
set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]

$grid resetGrid
$grid addGridPatternX [lindex $xs 0] [expr {([llength $xs] + $scale - 1) / $scale}] [expr {$step_x * $scale}]
$grid addGridPatternY [lindex $ys 0] [expr {([llength $ys] + $scale - 1) / $scale}] [expr {$step_y * $scale}]
puts "route_gcells: [llength [$grid getGridX]] x [llength [$grid getGridY]] gcells of [expr {$step_x * $scale}] x [expr {$step_y * $scale}] dbu"
