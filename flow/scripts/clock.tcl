# ============================================================================
# clock.tcl
# After the tree: SRAM clock pins onto the register tree, port budgets
# against the built tree, then timing repair
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

proc clock_buffer_master {master} {
  return [regexp {^(BUF|CLKBUF|HB)} $master]
}

proc register_master {master} {
  return [regexp {^(SDFH|DFF)} $master]
}

# Leaf nets of the tree that grew from one clock net: nets driven by a tree
# buffer with at least one register among their loads. Clock gates end a
# branch, so the leaves found here are those of the ungated clock, and a net
# that feeds only clock gates is passed over, since it runs one gate delay
# ahead of the registers.
proc clock_leaf_nets {root_name} {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "clock net $root_name not found after the tree"
  }
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_buffer_master [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[register_master [[$inst getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

# Each SRAM gets a BUFx12 of its own beside its clock pins, driven from the
# net above the nearest register leaf, so that it sees the leaf level's
# insertion delay. Hung directly on that leaf, the pins' long wires slowed
# the leaf's edges to 180 ps at TT.
proc hang_sram_clock_pins {} {
  if {![info exists ::sram_clock_pins]} {
    error "cts_pre.tcl did not run: no SRAM clock pins recorded"
  }
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
  set leaf_cache [dict create]
  set macros [dict create]
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin net_name
    dict lappend macros [list $inst_name $net_name] $pin
  }

  set index 0
  dict for {key pins} $macros {
    lassign $key inst_name net_name
    if {![dict exists $leaf_cache $net_name]} {
      dict set leaf_cache $net_name [clock_leaf_nets $net_name]
    }
    set inst [$block findInst $inst_name]
    set iterms [lmap pin $pins {$inst findITerm $pin}]
    lassign [lrange [[lindex $iterms 0] getAvgXY] 1 2] px py

    set best ""
    set best_distance 0
    foreach net [dict get $leaf_cache $net_name] {
      set xy [net_driver_xy $net]
      if {[llength $xy] != 2} {
        continue
      }
      lassign $xy dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of $net_name for $inst_name"
    }

    foreach iterm [$best getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set parent [[[$iterm getInst] findITerm A] getNet]
      }
    }
    incr index
    set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$index"]
    set net [odb::dbNet_create $block "sram_clknet_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    $buffer setLocation [expr {$px - [dbu 3.0]}] $py
    $buffer setPlacementStatus PLACED
    puts [format "clock.tcl: %s on sram_clkbuf_%d, fed from %s" \
      $inst_name $index [$parent getName]]
  }
}

source $::env(FLOW_SCRIPTS)/setup.tcl
hang_sram_clock_pins

# ----------------------------------------------------------------------------
# Constraints against the built tree, then repair
# ----------------------------------------------------------------------------

# at_mean_arrival only names a reference register once the tree exists, so
# the constraints are read again here and the stock repair after the tree is
# skipped (SKIP_CTS_REPAIR_TIMING). ORFS has cleared SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/flow.sdc
estimate_parasitics -placement

# The clones share their gate's enable net, which now drives several times
# the load, so slew and fanout are repaired before timing.
repair_design_helper
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/port_clocks.tcl
balance_port_registers $::env(PORT_CLOCK_LIMIT) $::env(PORT_CLOCK_REACH)
move_slow_clock_pins $::env(CLOCK_PIN_SLEW_LIMIT)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
