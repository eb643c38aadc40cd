# ============================================================================
# unit_cells.tcl
# Cell count and area by top-level unit instance
# ============================================================================

# Lanes are split one level further, into staging, filter and convert.
proc unit_of {inst_name} {
  set parts [split $inst_name /]
  if {[llength $parts] == 1} {
    return "(top level)"
  }
  set unit [lindex $parts 0]
  if {[string match lane* $unit] && [llength $parts] > 2} {
    return "$unit/[lindex $parts 1]"
  }
  return $unit
}

proc value_or {dictionary_name key default} {
  upvar $dictionary_name dictionary
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc report_unit_cells {path} {
  set cells [dict create]
  set area  [dict create]
  set flops [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && [$master getType] ne "BLOCK"} {
      continue
    }
    set unit [unit_of [$inst getName]]
    if {[string match TAPCELL* [$master getName]]} {
      set unit "(taps and end caps)"
    }
    dict incr cells $unit
    dict set area $unit [expr {[value_or area $unit 0.0] \
      + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {^(SDFH|DFF)} [$master getName]]} {
      dict incr flops $unit
    }
  }

  set total_cells 0
  set total_area 0.0
  set lines {}
  dict for {unit count} $cells {
    lappend lines [list $unit $count [dict get $area $unit] [value_or flops $unit 0]]
    incr total_cells $count
    set total_area [expr {$total_area + [dict get $area $unit]}]
  }

  set file [open $path w]
  puts $file [format "%-36s %9s %11s %8s" unit cells area_um2 flops]
  foreach line [lsort -real -decreasing -index 2 $lines] {
    lassign $line unit count unit_area unit_flops
    puts $file [format "%-36s %9d %11.1f %8d" $unit $count $unit_area $unit_flops]
  }
  puts $file [format "%-36s %9d %11.1f" total $total_cells $total_area]
  close $file
}
