# ============================================================================
# eco.tcl
# Additive timing fixes on the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/port_clocks.tcl

load_design 5_4_eco_input.odb 5_4_eco_input.sdc

# The final report's extraction stands for both corners, since the kit has
# one set of rules. Nets that the ECO touches are estimated from their new
# global routes.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_input.spef
}

# The port budgets count from the mean clock arrival at the registers, which
# the SDC measures when it is sourced, so the extraction is read first.
# Sourced before it, the SDC put R10's pass-through inputs at -4.3 ps of
# hold, where sign-off read +1.7 ps.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/flow.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]

proc record {key value} {
  puts "eco: $key $value"
  puts $::report "$key $value"
}

# ----------------------------------------------------------------------------
# Slack before
# ----------------------------------------------------------------------------

proc worst_hold {corner pattern} {
  set paths [find_timing_paths -to [get_pins $pattern] -path_delay min -corner $corner \
               -group_path_count 1]
  if {[llength $paths] == 0} {
    error "eco: no hold path ends at $pattern"
  }
  return [get_property [lindex $paths 0] slack]
}

proc record_slack {stage} {
  record ${stage}_setup_ps [format %.2f [sta::worst_slack -max]]
  record ${stage}_hold_ps [format %.2f [sta::worst_slack -min]]
  record ${stage}_setup_tns_ps [format %.2f [total_negative_slack -max]]
  record ${stage}_pass_through_hold_ps \
    [format %.2f [worst_hold fast u_pass_through/stage1_*/D]]
}

record_slack before

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

# The kit draws each cell alike in its three threshold flavours, apart from
# the implant layers, so a swap between them changes no wire.
proc vt_family {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} family
  return $family
}

proc instance_signatures {} {
  set signatures [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set signatures [$inst getName] \
      [list [vt_family [[$inst getMaster] getName]] [$inst getLocation] \
            [$inst getOrient] $nets [[$inst getMaster] getName]]
  }
  return $signatures
}

remove_fillers
set before [instance_signatures]

# ----------------------------------------------------------------------------
# Edits by class
# ----------------------------------------------------------------------------

# Each class acts only where the flow's view of the routed block shows a
# miss, so a clean block comes through unchanged.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Port registers and clock pins
balance_port_registers $::env(PORT_CLOCK_LIMIT) $::env(PORT_CLOCK_REACH)
move_slow_clock_pins $::env(CLOCK_PIN_SLEW_LIMIT)

# Slew and capacitance. The fanout count is left out, because it crashes
# OpenROAD 26Q2 on this block (signal 11 in CheckFanouts).
set electrical [expr {[sta::max_slew_violation_count] + \
                      [sta::max_capacitance_violation_count]}]
record electrical_misses_before $electrical
if {$electrical > 0} {
  repair_design -slew_margin 0 -cap_margin 0
}

# Setup: data-path cells take a faster threshold flavour first, as long as
# hold through them keeps its margin (or what it had, if less). Resizing,
# which changes the footprint and so the wires, comes only after that.
proc faster_master {name} {
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster] ||
      [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  return ""
}

proc setup_swaps {setup_margin hold_margin} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {![$endpoint is_top_level_port]} {
      lappend endpoints [get_full_name $endpoint]
    }
  }

  set swaps 0
  foreach endpoint_name $endpoints {
    set path [find_timing_paths -path_delay max -to [get_pins $endpoint_name]]
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        set drivers [linsert $drivers 0 [get_full_name $pin]]
      }
    }
    foreach driver_name $drivers {
      if {[get_property [get_pins $endpoint_name] slack_max] >= $setup_margin} {
        break
      }
      set inst [get_cells -of_objects [get_pins $driver_name]]
      set master [get_property $inst ref_name]
      set faster [faster_master $master]
      if {$faster eq "" || [[[ord::get_db] findMaster $master] isSequential]} {
        continue
      }
      set hold_before [get_property [get_pins $driver_name] slack_min]
      replace_cell $inst $faster
      if {[get_property [get_pins $driver_name] slack_min] < min($hold_margin, $hold_before)} {
        replace_cell $inst $master
      } else {
        incr swaps
      }
    }
  }
  return $swaps
}

if {[sta::worst_slack -max] < $::env(ECO_SETUP_SLACK_MARGIN)} {
  record setup_threshold_swaps [setup_swaps $::env(ECO_SETUP_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)]
}
if {[sta::worst_slack -max] < $::env(ECO_SETUP_SLACK_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -sequence "sizeup,swap"
}

# Hold: the target leaves the block the margin that flat timing at a top
# takes away (4 to 6 ps inside an ASAP7 block). Data-path cells first take
# a slower threshold flavour, which needs no new cell or wire, as long as
# setup through them keeps its margin. Buffers are inserted only where that
# is not enough, and their nets are then routed.
proc slower_master {name} {
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] ||
      [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

# Paths are looked up again after every swap, since a swap invalidates the
# timer's path objects.
proc hold_swaps {hold_margin setup_margin} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {![$endpoint is_top_level_port]} {
      lappend endpoints [get_full_name $endpoint]
    }
  }

  set swaps 0
  foreach endpoint_name $endpoints {
    set path [find_timing_paths -path_delay min -to [get_pins $endpoint_name]]
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        lappend drivers [get_full_name $pin]
      }
    }
    foreach driver_name $drivers {
      if {[get_property [get_pins $endpoint_name] slack_min] >= $hold_margin} {
        break
      }
      set inst [get_cells -of_objects [get_pins $driver_name]]
      set master [get_property $inst ref_name]
      set slower [slower_master $master]
      if {$slower eq "" || [[[ord::get_db] findMaster $master] isSequential]} {
        continue
      }
      replace_cell $inst $slower
      if {[get_property [get_pins $driver_name] slack_max] < $setup_margin} {
        replace_cell $inst $master
      } else {
        incr swaps
      }
    }
  }
  return $swaps
}

if {[sta::worst_slack -min] < $::env(ECO_HOLD_SLACK_MARGIN)} {
  record hold_threshold_swaps [hold_swaps $::env(ECO_HOLD_SLACK_MARGIN) $::env(ECO_SETUP_SLACK_MARGIN)]
}
if {[sta::worst_slack -min] < $::env(ECO_HOLD_SLACK_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) \
    -setup_margin 0
}

# The resizer times with its own estimates of every net, not with the
# extraction. On R24's block it ended at +7.01 ps in that view, while a
# fresh session of the same database with the extraction read -1.58 ps on a
# path that it had not changed (lane 1's result_valid into high_part[76]/SI),
# and sign-off -1.02 ps on the routed ECO block. So the extraction is read
# again, which the unchanged nets take up, and each endpoint still below the
# margin in that view gets a buffer ahead of its pin, as long as its setup
# slack allows, for at most ECO_HOLD_PASSES passes.
proc extraction_view {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_input.spef
  }
}

# The buffer is made in the database, which the timer follows: the endpoint
# pin moves to a new net that the buffer drives, and the buffer stands at
# the endpoint's cell, where the legaliser below finds it a site.
# (insert_buffer crashed OpenROAD 26Q2 here with signal 11.)
proc hold_buffers {hold_margin setup_floor cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "eco: no cell $cell"
  }
  set names {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {![$endpoint is_top_level_port]} {
      lappend names [get_full_name $endpoint]
    }
  }
  set inserted 0
  set skipped 0
  foreach name $names {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < $setup_floor} {
      incr skipped
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      error "eco: no database pin for $name"
    }
    set net [$iterm getNet]
    set location [[$iterm getInst] getLocation]
    incr ::hold_buffer_count
    set buffer [odb::dbInst_create $block $master eco_hold_$::hold_buffer_count]
    set new_net [odb::dbNet_create $block eco_hold_net_$::hold_buffer_count]
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm Y] connect $new_net
    [$buffer findITerm A] connect $net
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    incr inserted
  }
  return [list $inserted $skipped]
}
set ::hold_buffer_count 0

extraction_view
record hold_after_repair_extracted_ps [format %.2f [sta::worst_slack -min]]
set hold_inserted 0
set hold_skipped 0
for {set pass 1} {$pass <= $::env(ECO_HOLD_PASSES) &&
                  [sta::worst_slack -min] < $::env(ECO_HOLD_SLACK_MARGIN)} {incr pass} {
  lassign [hold_buffers $::env(ECO_HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SETUP_FLOOR) \
             $::env(ECO_HOLD_BUFFER)] inserted skipped
  incr hold_inserted $inserted
  set hold_skipped $skipped
  extraction_view
  record hold_pass_${pass}_extracted_ps [format %.2f [sta::worst_slack -min]]
}
record hold_buffers_extracted_view $hold_inserted
record hold_endpoints_left_for_setup $hold_skipped

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

# Unchanged cells are locked while the legaliser runs, so that it places the
# new and resized cells into free sites and moves nothing else. In R09 an
# unlocked legalisation moved the neighbours of 75 new cells and cost 3,197
# nets their wires.
set after_edits [instance_signatures]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  if {[lindex [dict get $before $name] 4] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Rerouting
# ----------------------------------------------------------------------------

# Every net of an instance that was added, moved, resized or reconnected
# loses its wires, so that the router takes it up again.
set after [instance_signatures]
set added 0
set moved 0
set resized 0
set touched [dict create]
dict for {name signature} $after {
  if {![dict exists $before $name]} {
    incr added
    foreach {pin net} [lindex $signature 3] {
      dict set touched $net 1
    }
    continue
  }
  set old [dict get $before $name]
  if {$old eq $signature} {
    continue
  }
  if {[lindex $old 1] ne [lindex $signature 1] || [lindex $old 2] ne [lindex $signature 2]} {
    incr moved
  }
  if {[lindex $old 4] ne [lindex $signature 4]} {
    incr resized
  }
  if {[lindex $old 1] ne [lindex $signature 1] || [lindex $old 2] ne [lindex $signature 2] ||
      [lindex $old 0] ne [lindex $signature 0] || [lindex $old 3] ne [lindex $signature 3]} {
    foreach {pin net} [concat [lindex $old 3] [lindex $signature 3]] {
      dict set touched $net 1
    }
  }
}
set removed 0
dict for {name signature} $before {
  if {![dict exists $after $name]} {
    incr removed
    foreach {pin net} [lindex $signature 3] {
      dict set touched $net 1
    }
  }
}

# The outlines of added, moved and resized cells, so that the route can
# also free the pins that unchanged nets' wires now cover (eco_def.py hold).
set outlines [open $::env(RESULTS_DIR)/5_4_eco_cells.txt w]
dict for {name signature} $after {
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    if {[lindex $old 1] eq [lindex $signature 1] && [lindex $old 2] eq [lindex $signature 2] &&
        [lindex $old 0] eq [lindex $signature 0]} {
      continue
    }
  }
  set box [[$block findInst $name] getBBox]
  puts $outlines "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $outlines

set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental

# Nets left without wires, whichever edit took them: the route connects
# each of them again.
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
# The after view: the extraction for the unchanged nets, and the new
# global routes' estimates for the changed ones.
extraction_view
record cells_added $added
record cells_removed $removed
record cells_resized $resized
record cells_moved $moved
record nets_of_changed_cells $rerouted
record nets_rerouted $unwired
record_slack after
close $report

# The detailed route runs in a session of its own (eco_route.tcl), so that
# the timing data of this one does not sit beside the router's batches.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
