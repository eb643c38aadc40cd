# ============================================================================
# layout_dump.tcl
# Cell, macro and pin boxes for the unit picture
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/unit_cells.tcl

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# Written under a temporary name and renamed at the end, so that a failed
# run leaves no dump behind for layout_image.py to draw.
set path $::env(LAYOUT_DUMP)
set dump [open $path.partial w]
puts $dump "die [die_box]"
puts $dump "core [core_box]"

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  set box [box_microns [$inst getBBox]]
  if {$type eq "BLOCK"} {
    puts $dump "macro [$inst getName] $box"
  } elseif {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} $type]} {
    puts $dump "cell (fill_and_taps) $box"
  } else {
    puts $dump "cell [string map {{ } _} [unit_of [$inst getName]]] $box"
  }
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $dump "pin [$bterm getName] [box_microns [$bpin getBBox]]"
  }
}

puts $dump "end"
close $dump
file rename -force $path.partial $path
