# ============================================================================
# eco_drc.tcl
# The router's own design-rule check of the wired ECO block, tile by tile
# ============================================================================

# The check runs on the block itself, where every net is a regular net, so
# it applies the rules that the scratch design's route leaves out between
# its new wires and the held special nets. The whole die at once took more
# than 24 GB, so it runs on the tiles that the new wires touch
# (eco_def.py tiles), ECO_DRC_JOBS sessions side by side, this one taking
# every tile whose index modulo the job count is ECO_DRC_JOB.
read_db $::env(RESULTS_DIR)/5_6_eco_wired.odb

set dir $::env(ECO_DRC_DIR)
set jobs $::env(ECO_DRC_JOBS)
set job $::env(ECO_DRC_JOB)
set file [open $::env(ECO_DRC_TILES) r]
set tiles [split [string trim [read $file]] "\n"]
close $file
if {[llength $tiles] == 0} {
  error "eco_drc: no tile in $::env(ECO_DRC_TILES)"
}

set index 0
set checked 0
foreach tile $tiles {
  if {$index % $jobs == $job} {
    if {[llength $tile] != 4} {
      error "eco_drc: unexpected tile line: $tile"
    }
    set report $dir/tile_$index.rpt
    file delete -force $report
    drt::check_drc -box $tile -output_file $report
    if {![file exists $report]} {
      error "eco_drc: the check wrote no report for tile $index ($tile)"
    }
    incr checked
  }
  incr index
}
puts "eco_drc: job $job checked $checked of [llength $tiles] tiles"
