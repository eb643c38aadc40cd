# ============================================================================
# load_power.tcl
# Netlist and per-load power for load_power.py
# ============================================================================

set step $::env(POWER_STEP)
set work $::env(POWER_WORK)

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

if {$step eq "power"} {
  foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
  }
}

read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# A given SPEF names the nets as the flow left them, so it is read before
# the nets are renamed. The parasitics stay with the nets.
if {$step eq "power" && $::env(POWER_PARASITICS) eq "spef"} {
  read_spef $::env(POWER_SPEF)
}

# Every net without a port is renamed to n<id>. The flat names carry '/', '.'
# and brackets, which neither Verilator's trace nor read_saif keeps intact.
# Both steps rename from the same database, so the names agree.
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  $net rename "n[$net getId]"
}

# ----------------------------------------------------------------------------
# Netlist for simulation
# ----------------------------------------------------------------------------

if {$step eq "netlist"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
          || [string match DECAP* $name] || [string match FILLER* $name]} {
        lappend physical $name
      }
    }
  }
  write_verilog -remove_cells $physical $work/netlist.v

  set routed 0
  set signal 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr signal
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  puts "POWER nets $signal routed $routed"
  exit
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

read_sdc $::env(POWER_SDC)

if {$::env(POWER_PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(POWER_RCX_RULES)
  write_spef $work/typical.spef
  read_spef $work/typical.spef
} elseif {$::env(POWER_PARASITICS) eq "estimated"} {
  source $::env(POWER_SET_RC)
  estimate_parasitics -placement
}

# A SPEF of another database leaves drivers without parasitics. Drivers of
# nets without loads have no wire and are listed too, so only loaded ones
# count.
if {$::env(POWER_PARASITICS) eq "spef"} {
  set annotation $work/$::env(POWER_LOAD).annotation.rpt
  report_parasitic_annotation -report_unannotated > $annotation
  set handle [open $annotation]
  set listed 0
  set loaded 0
  while {[gets $handle line] >= 0} {
    if {[string match "Found *" $line] || [string trim $line] eq ""} {
      continue
    }
    incr listed
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 1} {
      set net [get_nets -quiet -of_objects $driver]
      if {$net ni {"" NULL}} {
        set net [$block findNet [get_full_name $net]]
      } else {
        set net NULL
      }
    } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
      set net [$port getNet]
    } else {
      puts "POWER error unannotated driver $name is not in the design"
      exit 1
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr loaded
    }
  }
  close $handle
  puts "POWER unannotated $loaded loaded of $listed"
}

# ----------------------------------------------------------------------------
# Activity of one load
# ----------------------------------------------------------------------------

# read_saif and read_vcd annotate instance pins only, and the flat instance
# names hold '/', so the activity comes per net from the table that
# load_power.py derives from the dump. Every pin of a net takes its values.
set load $::env(POWER_LOAD)
set handle [open $::env(POWER_ACTIVITY)]
gets $handle
gets $handle
set window [lindex [gets $handle] 1]
set nets_set 0
set nets_port 0
set nets_missing 0
set pins_set 0
set toggling {}
set quiet {}
while {[gets $handle line] >= 0} {
  lassign $line name toggles high
  set net [get_nets -quiet $name]

  # A port whose net has another name is in the dump twice, and its pins
  # take the values under the net's name.
  if {[llength $net] != 1} {
    if {[$block findBTerm $name] ne "NULL"} {
      incr nets_port
    } else {
      incr nets_missing
    }
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] == 0} {
    continue
  }
  set density [expr {double($toggles) / $window}]
  set_power_activity -pins $pins -density $density -duty [expr {double($high) / $window}]
  incr nets_set
  incr pins_set [llength $pins]
  if {[regexp {^n\d+$} $name]} {
    if {$toggles > 0 && [llength $toggling] < 50} {
      lappend toggling [list [lindex $pins 0] $density]
    } elseif {$toggles == 0 && [llength $quiet] < 50} {
      lappend quiet [list [lindex $pins 0] $density]
    }
  }
}
close $handle

# The density is given per ps and read back per second. Pins of the clock
# tree ahead of the gates keep the SDC clock's activity whatever is set, so
# the check uses the first net off the tree, one that toggles if there is.
set probe {}
foreach candidate [concat $toggling $quiet] {
  lassign $candidate pin density
  lassign [get_property $pin activity] annotated duty origin
  if {$origin ne "clock"} {
    set probe $candidate
    break
  }
}
if {$probe eq ""} {
  puts "POWER error no net off the clock tree to check the activity on"
  exit 1
}
if {$origin ne "user" || abs($annotated - $density * 1e12) > 1e-3 * $density * 1e12} {
  puts "POWER error [get_full_name $pin] was set to $density per ps, reads $annotated per s ($origin)"
  exit 1
}

set pins_all 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr pins_all [llength [$net getITerms]]
  }
}
puts "POWER nets $nets_set port $nets_port missing $nets_missing"
puts "POWER pins $pins_set of $pins_all"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

report_power -digits 6 > $work/$load.power.rpt
set macros [get_cells -filter "ref_name == $::env(POWER_MACRO)" *]
report_power -digits 6 -instances $macros > $work/$load.macros.rpt
puts "POWER done $load"
