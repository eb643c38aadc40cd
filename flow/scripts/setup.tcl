# ============================================================================
# setup.tcl
# Common floorplan geometry for the flow scripts
# ============================================================================

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] \
               [microns [$box xMax]] [microns [$box yMax]]]
}

proc die_box {} {
  return [box_microns [[ord::get_db_block] getDieArea]]
}

proc core_box {} {
  return [box_microns [[ord::get_db_block] getCoreArea]]
}

# Bands from north to south as {name bottom top} in um, scaled so that the
# planned heights fill the core exactly.
proc floorplan_bands {} {
  lassign [core_box] core_lx core_ly core_ux core_uy
  set planned 0.0
  foreach {name height} $::env(FLOORPLAN_BANDS) {
    set planned [expr {$planned + $height}]
  }
  set scale [expr {($core_uy - $core_ly) / $planned}]
  set top $core_uy
  set bands {}
  foreach {name height} $::env(FLOORPLAN_BANDS) {
    set bottom [expr {$top - $height * $scale}]
    lappend bands [list $name $bottom $top]
    set top $bottom
  }
  return $bands
}

proc band {name} {
  foreach entry [floorplan_bands] {
    if {[lindex $entry 0] eq $name} {
      return [lrange $entry 1 2]
    }
  }
  error "no floorplan band named $name"
}

proc band_centre {name} {
  lassign [band $name] bottom top
  return [expr {($bottom + $top) / 2.0}]
}

# Lane index of a macro from its instance path, such as lane\[1\].u_lane/...
# (odb keeps the escapes of the generate block's brackets).
proc lane_of {inst_name} {
  if {![regexp {lane\\?\[(\d+)\\?\]} $inst_name -> lane]} {
    error "macro $inst_name is outside every lane"
  }
  return $lane
}

proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}
