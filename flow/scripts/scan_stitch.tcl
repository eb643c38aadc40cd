# ============================================================================
# scan_stitch.tcl
# Stitch scan chains by location after global placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

set block      [ord::get_db_block]
set db         [ord::get_db]
set chains     $::env(SCAN_CHAINS)
set ring_chain [expr {$chains - 1}]
set ::scan_net   [[$block findBTerm scan_en] getNet]
set ::band_step  5.4

set ::buffer_master   [$db findMaster BUFx2_ASAP7_75t_R]
set ::inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set ::mux_master      [$db findMaster AO22x1_ASAP7_75t_R]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Name of the clock port behind a register, traced back through clock gates,
# buffers and inverters.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock of [$inst getName] has no driver on [$net getName]"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "clock of [$inst getName] passes through [$driver getName], which is no buffer"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "clock of [$inst getName] is deeper than 64 cells"
}

proc centre {inst} {
  lassign [box_microns [$inst getBBox]] lx ly ux uy
  return [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master name near} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

# North to south in bands, alternating direction, so that each chain runs
# down its column without crossing itself.
proc serpentine {insts top} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {int(($top - $y) / $::band_step)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Link one element to the previous net: a scan flop through SI, the reset
# synchronizer flops (no scan twin with asynchronous reset) through a mux.
proc link {inst previous} {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    return
  }
  set name [$inst getName]
  set d_iterm [$inst findITerm D]
  set d_net [$d_iterm getNet]
  $d_iterm disconnect

  set inverter [new_cell $::inverter_master "scan_mux_inverter_$::mux_count" $inst]
  set mux      [new_cell $::mux_master "scan_mux_$::mux_count" $inst]
  set inverted [odb::dbNet_create [ord::get_db_block] "scan_mux_select_$::mux_count"]
  set muxed    [odb::dbNet_create [ord::get_db_block] "scan_mux_out_$::mux_count"]
  incr ::mux_count

  [$inverter findITerm A] connect $::scan_net
  [$inverter findITerm Y] connect $inverted
  [$mux findITerm A1] connect $::scan_net
  [$mux findITerm A2] connect $previous
  [$mux findITerm B1] connect $inverted
  [$mux findITerm B2] connect $d_net
  [$mux findITerm Y] connect $muxed
  $d_iterm connect $muxed
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# scan_out is tied low in the RTL. The tie cell goes once nothing else
# hangs on its net.
proc release_output {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Registers by clock
# ----------------------------------------------------------------------------

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQN* $master_name]} {
    error "[$inst getName] is no scan flop: 1_synth.odb was rebuilt without scan_replace.tcl"
  }
  if {![string match SDFH* $master_name] && ![string match DFFASRHQN* $master_name]} {
    continue
  }
  switch [clock_port $inst] {
    clk      { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default  { error "[$inst getName] is on no known clock" }
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

lassign [core_box] core_lx core_ly core_ux core_uy

set keyed {}
foreach inst $core_flops {
  lappend keyed [list [lindex [centre $inst] 0] $inst]
}
set by_x {}
foreach entry [lsort -real -index 0 $keyed] {
  lappend by_x [lindex $entry 1]
}

set core_chains [expr {$chains - 1}]
set total [llength $by_x]
set order [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  dict set order $chain [serpentine [lrange $by_x $first $last] $core_uy]
}
dict set order $ring_chain [serpentine $ring_flops $core_uy]

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a port. Such a flop trades places with its predecessor.
dict for {chain members} $order {
  set last [lindex $members end]
  if {[regexp {sync[^/]*/meta|reset[^/]*/meta} [$last getName]] && [llength $members] > 1} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    dict set order $chain $members
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set ::mux_count 0
dict for {chain members} $order {
  if {![llength $members]} {
    error "scan chain $chain is empty"
  }
  # Each scan input drives one buffer of its own, placed by the first flop
  # of its chain; the port then switches no scan mux or flop directly (R15
  # left scan_in[15] driving the ring reset synchronizer's mux unbuffered).
  set in_buffer [new_cell $::buffer_master "scan_in_buffer_$chain" [lindex $members 0]]
  set in_net [odb::dbNet_create $block "scan_in_net_$chain"]
  [$in_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
  [$in_buffer findITerm Y] connect $in_net
  set previous $in_net
  foreach inst $members {
    link $inst $previous
    set previous [output_net $inst]
  }

  set port "scan_out\[$chain\]"
  release_output $port
  set last [lindex $members end]
  set buffer [new_cell $::buffer_master "scan_out_buffer_$chain" $last]
  set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  [$block findBTerm $port] connect $out_net

  puts "scan_stitch: chain $chain holds [llength $members] flops"
}

global_connect
