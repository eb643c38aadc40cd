# ============================================================================
# eco_route_export.tcl
# The ECO block as DEF, with the nets that the ECO left without wires
# ============================================================================

# ECO_ROUTE_INPUT is the ECO's own block in the first round (5_4_eco.odb),
# and in a later round the block whose violating nets lost their wires
# (eco_retry.tcl).
read_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]

# A changed net is a signal net with two or more pins and no wires: the
# ECO destroyed the wires of every net whose pins it changed or moved.
# The global routes of every net go out too, since the route may also take
# up unchanged nets whose wires cover a changed cell's pins.
set names [open $::env(RESULTS_DIR)/5_5_eco_changed.txt w]
set guides [open $::env(RESULTS_DIR)/5_5_eco_all.guide w]
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes [$net getGuides]
  if {[llength $boxes] > 0} {
    puts $guides [$net getName]
    puts $guides "("
    foreach guide $boxes {
      set box [$guide getBox]
      puts $guides "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $guides ")"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength $boxes] == 0} {
    error "eco_route_export: changed net [$net getName] has no global route"
  }
  puts $names [$net getName]
  incr changed
}
close $names
close $guides
puts "eco_route_export: $changed changed nets"
if {$changed == 0} {
  error "eco_route_export: no changed net, so nothing to route"
}
write_def $::env(RESULTS_DIR)/5_5_eco.def
