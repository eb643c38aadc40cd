# ============================================================================
# eco_retry.tcl
# The nets that the router's check found in a violation lose their wires
# ============================================================================

# The nets of ECO_RETRY_NETS (eco_def.py drc) are routed again in the next
# round, as regular nets of the scratch design, so that the router applies
# every rule between them.
read_db $::env(RESULTS_DIR)/5_6_eco_wired.odb
set block [ord::get_db_block]

set file [open $::env(ECO_RETRY_NETS) r]
set wanted [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  if {$name ne ""} {
    dict set wanted $name 0
  }
}
close $file

set destroyed 0
foreach net [$block getNets] {
  set name [string map {"\\" ""} [$net getName]]
  if {![dict exists $wanted $name]} {
    continue
  }
  if {[$net getSigType] in {POWER GROUND}} {
    error "eco_retry: $name is a supply net"
  }
  if {[llength [$net getGuides]] == 0} {
    error "eco_retry: $name has no global route"
  }
  dict set wanted $name 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
dict for {name found} $wanted {
  if {!$found} {
    error "eco_retry: no net $name in the block"
  }
}
puts "eco_retry: wires of $destroyed nets destroyed"
write_db $::env(RESULTS_DIR)/5_6_eco_retry.odb
