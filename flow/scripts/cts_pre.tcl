# ============================================================================
# cts_pre.tcl
# Take the SRAM clock pins off the tree builder's view
# ============================================================================

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# far ahead of the registers that feed and read them. Their clock pins are
# disconnected here and hung on a leaf of the register tree after the tree
# is built (clock.tcl), so that they see the registers' insertion delay.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "SRAM [$inst getName] has no net on $pin"
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Clock gates beside their flops
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/clock_gates.tcl
split_clock_gates $::env(CLOCK_GATE_SINKS) $::env(CLOCK_GATE_MASTER)
detailed_placement
