# ============================================================================
# port_timing.tcl
# Port figures of the flat block for the model check
# ============================================================================

source $::env(FLOW_SCRIPTS)/view_session.tcl

# Own session, apart from views.tcl: after write_timing_model, the same
# session read R10's output arrivals up to 17 ps early at SS.
set corner $::env(VIEW_CORNER)
set out_dir $::env(PORT_TIMING_DIR)
set_clock_uncertainty 0 [all_clocks]

# ----------------------------------------------------------------------------
# Listed ports
# ----------------------------------------------------------------------------

# Each listed port gets a zero budget against the plain clock edge. An input
# then reads as setup (period less slack) and hold (negated slack), an output
# as its latest and earliest data arrival. A path end lives only until the
# next search, so its figures are read at once.
proc port_figure {port delay kind} {
  set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  if {[llength $ends] != 1} {
    error "[get_full_name $port]: no constrained $delay path"
  }
  set path_end [lindex $ends 0]
  switch $kind {
    clock   { return [get_property $path_end [expr {[get_property $port direction] eq "input" ? "endpoint_clock" : "startpoint_clock"}]] }
    slack   { set value [get_property $path_end slack] }
    arrival { set value [get_property [lindex [get_property $path_end points] end] arrival] }
  }
  if {![string is double -strict $value]} {
    error "[get_full_name $port]: $kind of the $delay path is '$value'"
  }
  return $value
}

proc port_figures {port clock} {
  if {[get_property $port direction] eq "input"} {
    set max [expr {[get_property $clock period] - [port_figure $port max slack]}]
    set min [expr {-[port_figure $port min slack]}]
  } else {
    set max [port_figure $port max arrival]
    set min [port_figure $port min arrival]
  }
  return [list $max $min]
}

set ports {}
foreach name $::env(PORT_TIMING_PORTS) {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "no port $name"
  }
  set clock [port_figure $port max clock]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
  lappend ports [list $name $port $clock]
}

# The model carries no derates, so the figures are taken without them and
# again with the constraints' derates.
set figures [dict create]
foreach entry $ports {
  lassign $entry name port clock
  dict set figures $name ocv [port_figures $port $clock]
}
unset_timing_derate
foreach entry $ports {
  lassign $entry name port clock
  dict set figures $name plain [port_figures $port $clock]
}

set lines {}
lappend lines "Port figures of the flat block, corner [string toupper $corner], 6_final.odb with 6_final.spef (ps)"
lappend lines "An input gives setup (max) and hold (min), an output its latest (max) and earliest (min) arrival,"
lappend lines "without derates and with the constraints' derates (ocv)."
lappend lines ""
lappend lines [format "%-20s %-4s %-9s %10s %10s %10s %10s" port dir clock max min max_ocv min_ocv]
foreach entry $ports {
  lassign $entry name port clock
  lassign [dict get $figures $name plain] max min
  lassign [dict get $figures $name ocv] max_ocv min_ocv
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  lappend lines [format "%-20s %-4s %-9s %10.2f %10.2f %10.2f %10.2f" \
    $name $direction [get_name $clock] $max $min $max_ocv $min_ocv]
}
set file [open $out_dir/port_timing_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# ----------------------------------------------------------------------------
# Every output
# ----------------------------------------------------------------------------

# Latest and earliest arrival at each output without derates. Outputs held
# constant have no arrival and are left out.
set lines [list [format "%-20s %10s %10s" port max min]]
set constant 0
set names [lmap port [all_outputs] {get_full_name $port}]
foreach name [lsort -dictionary $names] {
  set pin [sta::get_port_pin [get_ports $name]]
  set late {}
  set early {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {[string is double -strict $value]} { lappend late $value }
    set value [get_property $pin arrival_min_$edge]
    if {[string is double -strict $value]} { lappend early $value }
  }
  if {[llength $late] == 0 || [llength $early] == 0} {
    incr constant
    continue
  }
  lappend lines [format "%-20s %10.2f %10.2f" $name [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
}
set file [open $out_dir/output_arrivals_$corner.txt w]
puts $file [join $lines \n]
close $file
puts "output arrivals: [expr {[llength $lines] - 1}] outputs, $constant without an arrival"
