# ============================================================================
# eco.tcl
# Last timing and port-clock fixes on the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/port_clocks.tcl

load_design 5_4_eco_input.odb 5_4_eco_input.sdc

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/flow.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The final report's extraction stands for both corners, since the kit has
# one set of rules. Nets that the ECO touches are estimated from their new
# global routes.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_input.spef
}

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

# The kit draws each cell alike in its three threshold flavours, apart from
# the implant layers, so a swap between them changes no wire (the GDS is
# written again after the ECO).
proc vt_family {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} family
  return $family
}

proc instance_signatures {} {
  set signatures [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set signatures [$inst getName] \
      [list [vt_family [[$inst getMaster] getName]] [$inst getLocation] $nets]
  }
  return $signatures
}

set before [instance_signatures]

# ----------------------------------------------------------------------------
# Endpoint registers
# ----------------------------------------------------------------------------

# repair_timing swaps the threshold of logic cells, never of registers. The
# setup misses left after global routing in R06 ran through SLVT logic only
# into RVT scan flops, whose setup time at SS is about 35 ps against 20 ps
# for the SLVT flop of the same size. Each register or clock gate that ends
# a failing path takes the SLVT flavour before the repair; hold repair
# follows. On R07's global route (SS, estimated parasitics) 15 such swaps
# took the worst slack from -22.0 to -17.1 ps and the total from -176 to
# -66 ps, before any clock gate was swapped.
proc swap_endpoint_registers {} {
  set db [ord::get_db]
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFFH|ICG)} $master]} {
      continue
    }
    set family [vt_family $master]
    if {$family eq $master || [string match *_SL $master]} {
      continue
    }
    set target [$db findMaster ${family}_ASAP7_75t_SL]
    if {$target eq "NULL"} {
      continue
    }
    $inst swapMaster $target
    incr swapped
    puts "eco: [$inst getName] $master -> [$target getName]"
  }
  puts "eco: $swapped endpoint registers swapped to SLVT"
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

balance_port_registers $::env(PORT_CLOCK_LIMIT) $::env(PORT_CLOCK_REACH)
move_slow_clock_pins $::env(CLOCK_PIN_SLEW_LIMIT)

set_dont_use $::env(DONT_USE_CELLS)

# R06's final report found 53 nets over the slew limit after extraction,
# most of them on the scan enable's buffer tree.
repair_design_helper
swap_endpoint_registers
# Setup is repaired with ECO_SETUP_SLACK_MARGIN to spare, for the wires that
# the ECO's own detailed route changes.
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_SLACK_MARGIN)
repair_timing_helper -setup
# Hold had its margin before routing; here only what extraction shows.
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
repair_timing_helper -hold
detailed_placement

# ----------------------------------------------------------------------------
# Rerouting
# ----------------------------------------------------------------------------

# Every net of an instance that was added, moved, resized or reconnected
# loses its wires, so that the router takes it up again.
set after [instance_signatures]
set touched [dict create]
dict for {name signature} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
    foreach net [lindex $signature 2] {
      dict set touched $net 1
    }
    if {[dict exists $before $name]} {
      foreach net [lindex [dict get $before $name] 2] {
        dict set touched $net 1
      }
    }
  }
}
dict for {name signature} $before {
  if {![dict exists $after $name]} {
    foreach net [lindex $signature 2] {
      dict set touched $net 1
    }
  }
}

set block [ord::get_db_block]
set cleared 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: [dict size $touched] nets touched, $cleared rerouted"

global_route -end_incremental

# With nothing touched the routed wires stand as they are: a detailed route
# of the whole block takes about half an hour and 40 GB here even when it
# has nothing to do.
if {[dict size $touched] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
  }
} else {
  puts "eco: no instance changed, detailed routing skipped"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -global_routing
puts "eco: after, with touched nets estimated"
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco_input.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
