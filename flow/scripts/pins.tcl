# ============================================================================
# pins.tcl
# Port placement by interface, edge and band
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

# ORFS sources this file inside a procedure, so state kept across procedures is global.
set ::pin_length 0.24
set ::used_slots [dict create]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc compare_port_names {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a index_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b index_b
  set order [string compare $base_a $base_b]
  if {$order != 0} {
    return $order
  }
  if {$index_a eq ""} { set index_a -1 }
  if {$index_b eq ""} { set index_b -1 }
  return [expr {$index_a - $index_b}]
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return [lsort -command compare_port_names $names]
}

# Every second routing track of a layer, so that neighbouring pins on one
# layer stand two tracks apart. The lattice is global, so groups on one edge
# never share a slot.
proc edge_slots {layer low high} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  set slots {}
  set index 0
  foreach coordinate $coordinates {
    set position [microns $coordinate]
    if {$index % 2 == 0 && $position >= $low && $position <= $high
        && ![dict exists $::used_slots $layer,$coordinate]} {
      lappend slots [list $position $layer $coordinate]
    }
    incr index
  }
  return $slots
}

# Place a group of ports on one edge, centred on a coordinate along the edge
# and alternating between the edge's two layers in coordinate order.
proc place_group {edge names centre} {
  lassign [die_box] die_lx die_ly die_ux die_uy
  lassign [core_box] core_lx core_ly core_ux core_uy
  if {$edge in {west east}} {
    set layers $::env(PINS_LONG_LAYERS)
    set low_limit $core_ly
    set high_limit $core_uy
  } else {
    set layers $::env(PINS_SHORT_LAYERS)
    set low_limit $core_lx
    set high_limit $core_ux
  }

  set count [llength $names]
  set half 0.2
  while {1} {
    set low [expr {max($low_limit, $centre - $half)}]
    set high [expr {min($high_limit, $centre + $half)}]
    set slots {}
    foreach layer $layers {
      lappend slots {*}[edge_slots $layer $low $high]
    }
    if {[llength $slots] >= $count} {
      break
    }
    if {$low == $low_limit && $high == $high_limit} {
      error "edge $edge has no room for [lindex $names 0] and the rest of its group"
    }
    set half [expr {$half + 0.2}]
  }

  set nearest [lrange [lsort -command [list closer_to $centre] $slots] 0 [expr {$count - 1}]]
  set ordered [lsort -real -index 0 $nearest]

  foreach name $names slot $ordered {
    lassign $slot position layer coordinate
    dict set ::used_slots $layer,$coordinate $name
    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    set width [microns $width]
    switch $edge {
      west  { set location [list [expr {$die_lx + $::pin_length / 2}] $position]
              set size [list $::pin_length $width] }
      east  { set location [list [expr {$die_ux - $::pin_length / 2}] $position]
              set size [list $::pin_length $width] }
      north { set location [list $position [expr {$die_uy - $::pin_length / 2}]]
              set size [list $width $::pin_length] }
      south { set location [list $position [expr {$die_ly + $::pin_length / 2}]]
              set size [list $width $::pin_length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
}

proc closer_to {centre a b} {
  set distance_a [expr {abs([lindex $a 0] - $centre)}]
  set distance_b [expr {abs([lindex $b 0] - $centre)}]
  if {$distance_a < $distance_b} { return -1 }
  if {$distance_a > $distance_b} { return 1 }
  return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}]
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

lassign [core_box] core_lx core_ly core_ux core_uy
set core_middle [expr {($core_lx + $core_ux) / 2.0}]
set core_width  [expr {$core_ux - $core_lx}]

lassign [band lane0] lane_boundary
set front_end    [band_centre front_end]
set pass_through [band_centre pass_through]

# ----------------------------------------------------------------------------
# Scan chains, one column per chain
# ----------------------------------------------------------------------------

# Chain k starts north and ends south above and below its own column, so the
# stitching script can run each chain straight down the die.
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set column [expr {$core_lx + ($chain + 0.5) * $core_width / $::env(SCAN_CHAINS)}]
  place_group north [list "scan_in\[$chain\]"] $column
  place_group south [list "scan_out\[$chain\]"] $column
}

# ----------------------------------------------------------------------------
# North edge: clocks, resets, scan enable and ring input
# ----------------------------------------------------------------------------

place_group north [ports_matching {clk rst_n scan_en ring_clk ring_rst_n ring_in_*}] $core_middle

# ----------------------------------------------------------------------------
# South edge: ring output
# ----------------------------------------------------------------------------

place_group south [ports_matching {ring_out_*}] $core_middle

# ----------------------------------------------------------------------------
# West edge: shader side
# ----------------------------------------------------------------------------

place_group west [ports_matching {pix_req_*}] $front_end
place_group west [ports_matching {res_*}]     $lane_boundary
place_group west [ports_matching {pt_out_*}]  $pass_through

# ----------------------------------------------------------------------------
# East edge: L1 side
# ----------------------------------------------------------------------------

place_group east [ports_matching {tex_req_*}] $front_end
place_group east [ports_matching {tex_rtn_*}] $lane_boundary
place_group east [ports_matching {pt_in_*}]   $pass_through
