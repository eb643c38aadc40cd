# ============================================================================
# grid_study.tcl
# Static drop of the project's power grid on a placed database, for choosing
# the grid before a run (a study, not a check: sign-off's ir check judges)
# ============================================================================

# Inputs (environment):
#   GRID_STUDY_ODB    placed database; its own grid is removed first
#   GRID_STUDY_POWER  instances.tsv of a sign-off power run (watts in the
#                     last column); instances missing from the database
#                     carry no current, SRAMs get MACRO_EXTRA_MW on top
#   GRID_STUDY_PDN    grid script to build (default: PDN_TCL)
#   GRID_STUDY_OUT    stem of the voltage file written

read_db $::env(GRID_STUDY_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Sheet resistance in ohms a square: the platform's per-micron figures of
# set_layer_rc times each layer's minimum width, vias in ohms a cut. The
# platform gives M8 and M9 none; they take M7's.
foreach {layer ohms} {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

# Replace the database's grid and supply pins by the one under study.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
}
set pdn $::env(PDN_TCL)
if {[info exists ::env(GRID_STUDY_PDN)] && $::env(GRID_STUDY_PDN) ne ""} {
  set pdn $::env(GRID_STUDY_PDN)
}
source $pdn
pdngen

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# Instance power. Names in the file carry no escapes.
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] $inst
}
set extra [expr {$::env(MACRO_EXTRA_MW) / 1000.0}]
set file [open $::env(GRID_STUDY_POWER)]
gets $file
set powered 0
set missing 0
while {[gets $file line] >= 0} {
  set name  [string range $line 0 [expr {[string first \t $line] - 1}]]
  set watts [string range $line [expr {[string last \t $line] + 1}] end]
  if {![string is double -strict $watts]} {
    error "grid_study: unparsed power line: $line"
  }
  set name [string map {\\ {}} $name]
  if {![dict exists $names $name]} {
    incr missing
    continue
  }
  set inst [dict get $names $name]
  if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
    set watts [expr {$watts + $extra}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  incr powered
}
close $file
puts "grid_study: $powered instances powered, $missing of the file not in the database"

foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $::env(GRID_STUDY_OUT).$net_name.csv
}
