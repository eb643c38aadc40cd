# ============================================================================
# clock_report.tcl
# Clock arrival, skew and slew by register group
# ============================================================================

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc unit_group {name} {
  switch -regexp -matchvar match -- $name {
    {^u_config/}                                   { return config_ring }
    {^u_pixel_port/}                               { return pixel_port }
    {^u_footprint/}                                { return footprint }
    {^u_sequencer/}                                { return probe_sequencer }
    {^u_texel_return/}                             { return texel_return_port }
    {^lane\[(\d+)\]\.u_lane/u_(staging|filter|convert)/} {
      return "lane\[[lindex $match 1]\]/[lindex $match 2]"
    }
    {^u_result_port/}                              { return result_port }
    {^u_pass_through/}                             { return pass_through }
    {^u_(core|ring)_reset/}                        { return reset_sync }
  }
  error "register $name belongs to no unit group"
}

set unit_groups {
  config_ring pixel_port footprint probe_sequencer texel_return_port
  lane[0]/staging lane[0]/filter lane[0]/convert
  lane[1]/staging lane[1]/filter lane[1]/convert
  result_port pass_through reset_sync
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# One corner per session, because arrivals of several corners in one session
# are mixed in the generated-clock latencies.
set corner $::env(CLOCK_REPORT_CORNER)
switch -- $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "unknown corner $corner, expected slow, fast or typical" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CLOCK_REPORT_ODB)

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/flow.sdc

# flow.sdc frees scan_en for the flow's hold repair. The port cones are those
# of the func mode, so the case is set again.
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

source $::env(FLOW_SCRIPTS)/set_rc.tcl
set spef [expr {[info exists ::env(CLOCK_REPORT_SPEF)] ? $::env(CLOCK_REPORT_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
} else {
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set net [[ord::get_db_block] findNet [get_full_name $port]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        error "the database is routed: give its SPEF in CLOCK_REPORT_SPEF"
      }
    }
  }
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock pins by group
# ----------------------------------------------------------------------------

# Registers by unit
set macro_master $::env(MACRO_MASTER)
set register_pins {}
set register_of [dict create]
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  if {[[$instance cell] name] eq $macro_master} {
    continue
  }
  set name [get_full_name $instance]
  lappend register_pins [list $pin [unit_group $name]]
  dict set register_of $name $pin
}

# SRAM clock pins
set sram_pins {}
set srams [get_cells -hierarchical -filter "ref_name == $macro_master"]
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram] {
    if {[get_property $pin lib_pin_name] in {wclk rclk}} {
      lappend sram_pins [list $pin sram]
    }
  }
}

# Clock gates
set gate_pins {}
set gate_cells [get_cells -hierarchical -filter "ref_name =~ ICG*"]
foreach cell $gate_cells {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend gate_pins [list $pin clock_gate]
    }
  }
}

# Port registers by edge
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# The resets are released through the synchronizers under set_max_delay
# -ignore_clock_latency, so they carry no budget against the mean arrival.
set unbudgeted_ports {rst_n ring_rst_n}
set edges {west east north south}
set port_pins {}
foreach edge $edges {
  set found [dict create]
  foreach pattern $::env(PINS_[string toupper $edge]) {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "no port matches $pattern on the $edge edge"
    }
    foreach port $ports {
      set port_name [get_full_name $port]
      if {$port_name in $clock_ports || $port_name in $unbudgeted_ports} {
        continue
      }
      if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
      } else {
        set ends [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
      }
      # Gate enables in the cone are dropped, because gates are no sinks.
      foreach end $ends {
        if {[get_property $end is_port]} {
          continue
        }
        set name [get_full_name [$end instance]]
        if {[dict exists $register_of $name]} {
          dict set found $name 1
        }
      }
    }
  }
  foreach name [dict keys $found] {
    lappend port_pins [list [dict get $register_of $name] "port_$edge"]
  }
}

# ----------------------------------------------------------------------------
# Tree check
# ----------------------------------------------------------------------------

# A net counts as on the tree when a buffer or inverter drives it, or drives
# the clock input of the gate that drives it.
proc net_on_tree {net} {
  if {[dict exists $::tree_nets $net]} {
    return [dict get $::tree_nets $net]
  }
  set on_tree 0
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $drivers]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set on_tree 1
    } else {
      foreach input [get_pins -of_objects [$drivers instance] -filter "direction == input"] {
        if {[get_property $input is_clock]} {
          set on_tree [net_on_tree [get_nets -of_objects $input]]
        }
      }
    }
  }
  dict set ::tree_nets $net $on_tree
  return $on_tree
}

# Sinks off the tree per clock
set ::tree_nets [dict create]
set sinks [dict create]
set off_tree [dict create]
foreach entry [concat $register_pins $sram_pins $gate_pins] {
  set pin [lindex $entry 0]
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    dict incr sinks $clock_name
    if {![net_on_tree [get_nets -of_objects $pin]]} {
      dict lappend off_tree $clock_name [get_full_name $pin]
    }
  }
}

# Small clocks can run without a tree, so only those with more than this
# many sinks must have one.
set tree_sinks 300
set failures {}
dict for {clock_name count} $sinks {
  if {$count > $tree_sinks && [dict exists $off_tree $clock_name]} {
    set pins [dict get $off_tree $clock_name]
    lappend failures "clock $clock_name has no built tree: [llength $pins] of $count sinks\
      have no buffer from the port (first [lindex $pins 0])"
  }
}
if {[llength $failures] > 0} {
  error [join $failures \n]
}

# ----------------------------------------------------------------------------
# Arrival and slew
# ----------------------------------------------------------------------------

# The arrival is midway between the early and late figures, which removes
# the symmetric OCV derates of the constraints.
proc pin_figures {pin} {
  set figures {}
  foreach property {arrival_min_rise arrival_max_rise slew_max} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      error "[get_full_name $pin]: $property is '$value'"
    }
    lappend figures $value
  }
  lassign $figures early late slew
  return [list [expr {($early + $late) / 2.0}] $slew]
}

set samples [dict create]
foreach entry [concat $register_pins $sram_pins $gate_pins $port_pins] {
  lassign $entry pin group
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] sees [llength $clocks] clocks"
  }
  set clock_name [get_name $clocks]
  lassign [pin_figures $pin] arrival slew
  dict lappend samples [list $clock_name $group] [list $arrival $slew]
}

# Register mean per clock, without SRAMs and gates
set means [dict create]
foreach clock_name [dict keys $sinks] {
  set total 0.0
  set count 0
  foreach group $unit_groups {
    if {[dict exists $samples [list $clock_name $group]]} {
      foreach sample [dict get $samples [list $clock_name $group]] {
        set total [expr {$total + [lindex $sample 0]}]
        incr count
      }
    }
  }
  if {$count > 0} {
    dict set means $clock_name [expr {$total / $count}]
  }
}

# ----------------------------------------------------------------------------
# Required groups
# ----------------------------------------------------------------------------

set failures {}
set required [concat $unit_groups sram clock_gate [lmap edge $edges {string cat port_ $edge}]]
foreach group $required {
  set count 0
  foreach clock_name [dict keys $sinks] {
    if {[dict exists $samples [list $clock_name $group]]} {
      incr count [llength [dict get $samples [list $clock_name $group]]]
    }
  }
  if {$count == 0} {
    lappend failures "group $group is empty"
  }
}
if {[llength $sram_pins] != 2 * [llength $srams]} {
  lappend failures "[llength $sram_pins] SRAM clock pins for [llength $srams] SRAMs"
}
if {[llength $gate_pins] != [llength $gate_cells]} {
  lappend failures "[llength $gate_pins] clock gate CLK pins for [llength $gate_cells] gates"
}
if {[llength $failures] > 0} {
  error [join $failures \n]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Header and one row per group
set lines {}
lappend lines "Clock arrival by group, corner $corner, [file tail $::env(CLOCK_REPORT_ODB)]"
lappend lines "Arrival is the clock insertion delay at the pin, midway between early and late (ps)."
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {![dict exists $means $clock_name]} {
    continue
  }
  set period [get_property $clock period]
  set mean [dict get $means $clock_name]
  set limit [expr {max(0.05 * $period, 30.0)}]
  lappend lines ""
  lappend lines [format "clock %-10s period %7.1f   register mean %6.1f   port limit %5.1f" \
    $clock_name $period $mean $limit]
  lappend lines [format "%-20s %6s %7s %7s %7s %7s %9s %8s" \
    group count min mean max skew from_mean slew_max]
  foreach group $required {
    set key [list $clock_name $group]
    if {![dict exists $samples $key]} {
      continue
    }
    set arrivals [lmap sample [dict get $samples $key] {lindex $sample 0}]
    set slews [lmap sample [dict get $samples $key] {lindex $sample 1}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set from_mean -
    if {[string match port_* $group]} {
      set from_mean [format %.1f [expr {max(abs($high - $mean), abs($low - $mean))}]]
    }
    lappend lines [format "%-20s %6d %7.1f %7.1f %7.1f %7.1f %9s %8.1f" \
      $group [llength $arrivals] $low $average $high [expr {$high - $low}] \
      $from_mean [tcl::mathfunc::max {*}$slews]]
  }
}

# Report file and log
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set file [open $report_dir/clock_report_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
