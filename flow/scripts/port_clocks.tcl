# ============================================================================
# port_clocks.tcl
# Port registers moved onto leaves near the mean arrival
# ============================================================================

# ----------------------------------------------------------------------------
# Tree walking
# ----------------------------------------------------------------------------

proc tree_buffer {inst} {
  return [regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# The net at the top of a branch: the output of the clock gate above the
# net, or the clock port's net for the free-running tree.
proc branch_root {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![tree_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Nets under a root, through tree buffers only, that drive a register and no
# tree buffer. An upper net of the tree that also carries an odd register is
# no leaf: in R06 such a net (20 loads across 70 um) gave the registers on it
# 308 ps of clock slew at TT.
proc branch_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_buffer $inst]} {
        incr buffers
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && $buffers == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Roots that carry the same gated clock: the outputs of every clone that
# shares the gate's enable, or the port's net for the free-running tree.
proc sibling_roots {root} {
  set driver [driver_iterm $root]
  if {$driver eq "" || ![string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
    return [list $root]
  }
  set enable [[[$driver getInst] findITerm ENA] getNet]
  set roots {}
  foreach iterm [$enable getITerms] {
    set inst [$iterm getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"} {
      lappend roots [[$inst findITerm GCLK] getNet]
    }
  }
  return $roots
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

proc register_inst {inst} {
  return [regexp {^(SDFH|DFF|ASYNC)} [[$inst getMaster] getName]]
}

# Registers that launch or capture a port path, found in the netlist: from
# each input forward through logic to a register's data pin, and from each
# output back to the registers that drive it. Scan and test pins are not
# followed, since scan is off in the functional mode, and clock gates, macros
# and the reset ports end a cone. Gate-level fan-in queries crashed the
# timer in a session with two corners.
proc port_register_names {} {
  set block [ord::get_db_block]
  set skip {clk ring_clk rst_n ring_rst_n scan_en}
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $skip || [$bterm getNet] eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$forward && [$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {!$forward && [$iterm getIoType] ne "OUTPUT"} {
          continue
        }
        if {[register_inst $inst]} {
          if {!$forward || $pin eq "D"} {
            dict set found [$inst getName] 1
          }
          continue
        }
        if {[string match "ICG*" $master] || [[$inst getMaster] isBlock]} {
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} {
            continue
          }
          if {$forward && [$other getIoType] eq "OUTPUT"} {
            lappend queue $next
          } elseif {!$forward && [$other getIoType] eq "INPUT"} {
            lappend queue $next
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Largest distance from the mean over the corners, in seconds.
proc mean_offset {corners means} {
  set worst 0.0
  dict for {corner time} $corners {
    set worst [expr {max($worst, abs($time - [dict get $means $corner]))}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# Each port register further than limit_ps from its clock's mean arrival, at
# any corner, is moved to the leaf of its own branch family (the same gate
# enable) that lies nearest the mean, within reach_um. Registers without a
# better leaf stay where they are and are listed.
proc balance_port_registers {limit_ps reach_um} {
  set block [ord::get_db_block]
  set limit [expr {$limit_ps * 1e-12}]
  set reach [dbu $reach_um]

  set names [port_register_names]

  set moved 0
  set kept 0
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] clock_name pins means
    set net_latency [dict create]
    set pin_latency [dict create]
    dict for {pin corners} $pins {
      set inst_name [[sta::sta_to_db_inst [$pin instance]] getName]
      dict set pin_latency $inst_name $corners
      set net_name [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
      if {![dict exists $net_latency $net_name]} {
        dict set net_latency $net_name $corners
      }
    }

    foreach name $names {
      if {![dict exists $pin_latency $name]} {
        continue
      }
      set offset [mean_offset [dict get $pin_latency $name] $means]
      if {$offset <= $limit} {
        continue
      }
      set inst [$block findInst $name]
      set clock_iterm [$inst findITerm CLK]
      lassign [lrange [$clock_iterm getAvgXY] 1 2] x y
      set best ""
      set best_offset $offset
      foreach root [sibling_roots [branch_root [$clock_iterm getNet]]] {
        foreach leaf [branch_leaves $root] {
          if {![dict exists $net_latency [$leaf getName]]} {
            continue
          }
          lassign [lrange [[driver_iterm $leaf] getAvgXY] 1 2] leaf_x leaf_y
          if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} {
            continue
          }
          set leaf_offset [mean_offset [dict get $net_latency [$leaf getName]] $means]
          if {$leaf_offset < $best_offset} {
            set best $leaf
            set best_offset $leaf_offset
          }
        }
      }
      if {$best eq "" || $best_offset > $limit} {
        puts [format "port_clocks: %s stays %.1f ps from the %s mean" $name [expr {$offset * 1e12}] $clock_name]
        incr kept
        continue
      }
      $clock_iterm disconnect
      $clock_iterm connect $best
      puts [format "port_clocks: %s from %.1f to %.1f ps off the %s mean" \
        $name [expr {$offset * 1e12}] [expr {$best_offset * 1e12}] $clock_name]
      incr moved
    }
  }
  puts "port_clocks: $moved port registers moved, $kept left off the mean"
  return $moved
}

# ----------------------------------------------------------------------------
# Stray clock pins
# ----------------------------------------------------------------------------

# The tree builder hangs an odd register on an upper net of the tree, whose
# long wires gave it 300 ps of clock slew at TT. Each register whose clock
# slew at the slow corner exceeds limit_ps is moved to the nearest leaf of its
# own branch family.
proc move_slow_clock_pins {limit_ps} {
  set block [ord::get_db_block]
  set moved 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit_ps} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![register_inst $inst]} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    set current [$clock_iterm getNet]
    lassign [lrange [$clock_iterm getAvgXY] 1 2] x y
    set best ""
    set best_distance 0
    foreach root [sibling_roots [branch_root $current]] {
      foreach leaf [branch_leaves $root] {
        if {$leaf eq $current} {
          continue
        }
        lassign [lrange [[driver_iterm $leaf] getAvgXY] 1 2] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      puts "port_clocks: [$inst getName] has no other leaf in its branch family"
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    puts [format "port_clocks: %s moved to %s, %.1f um away" \
      [$inst getName] [$best getName] [microns $best_distance]]
    incr moved
  }
  puts "port_clocks: $moved registers with slow clock edges moved"
  return $moved
}
