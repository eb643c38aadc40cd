# ============================================================================
# reports.tcl
# Placement reports: units, bands, paths, congestion
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/unit_cells.tcl
source $::env(FLOW_SCRIPTS)/band_utilization.tcl

set reports $::env(FLOW_REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_REPORT_ODB)
read_sdc $::env(FLOW_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Cells and bands
# ----------------------------------------------------------------------------

report_unit_cells $reports/cells_by_unit.txt
report_band_utilization $reports/band_utilization.txt

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/worst_paths.txt
report_worst_slack -max -digits 1 > $reports/timing_summary.txt
report_tns -digits 1 >> $reports/timing_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/timing_summary.txt

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# A trial global route on the placed cells; overflow is in the log and the
# report file lists the congested tiles.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Picture data
# ----------------------------------------------------------------------------

# One line per cell centre, macro and pin, drawn by layout_image.py.
set dump [open $reports/layout.txt w]
puts $dump "die [die_box]"
puts $dump "core [core_box]"
foreach inst [[ord::get_db_block] getInsts] {
  lassign [box_microns [$inst getBBox]] lx ly ux uy
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    puts $dump "macro $lx $ly $ux $uy"
  } else {
    puts $dump "cell [string map {{ } _} [unit_of [$inst getName]]] [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]"
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    lassign [box_microns [$bpin getBBox]] lx ly ux uy
    puts $dump "pin [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]"
  }
}
puts $dump "end"
close $dump
