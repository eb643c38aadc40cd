# ============================================================================
# band_utilization.tcl
# Local utilization of each floorplan band
# ============================================================================

# Cells, taps and SRAMs are clipped to each band. The second figure leaves
# the SRAMs out of both the cells and the area.
proc report_band_utilization {path} {
  lassign [core_box] core_lx core_ly core_ux core_uy
  set core_width [expr {$core_ux - $core_lx}]

  set file [open $path w]
  puts $file [format "%-14s %8s %8s %10s %10s %8s %8s  %s" \
    band bottom top band_um2 cells_um2 util_pct free_pct "largest units"]

  foreach entry [floorplan_bands] {
    lassign $entry name bottom top
    set band_area [expr {$core_width * ($top - $bottom)}]
    set cell_area 0.0
    set macro_area 0.0
    set by_unit [dict create]

    foreach inst [[ord::get_db_block] getInsts] {
      if {![$inst isPlaced]} {
        continue
      }
      lassign [box_microns [$inst getBBox]] lx ly ux uy
      set overlap [expr {min($uy, $top) - max($ly, $bottom)}]
      if {$overlap <= 0} {
        continue
      }
      set clipped [expr {($ux - $lx) * $overlap}]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $clipped}]
      } else {
        set cell_area [expr {$cell_area + $clipped}]
      }
      set unit [unit_of [$inst getName]]
      dict set by_unit $unit [expr {[value_or by_unit $unit 0.0] + $clipped}]
    }

    set units {}
    foreach {unit unit_area} [lsort -stride 2 -index 1 -real -decreasing $by_unit] {
      if {[llength $units] == 4} {
        break
      }
      lappend units [format "%s %.0f" $unit $unit_area]
    }
    set used [expr {$cell_area + $macro_area}]
    puts $file [format "%-14s %8.1f %8.1f %10.0f %10.0f %8.1f %8.1f  %s" \
      $name $bottom $top $band_area $used [expr {100.0 * $used / $band_area}] \
      [expr {100.0 * $cell_area / ($band_area - $macro_area)}] [join $units ", "]]
  }
  close $file
}
