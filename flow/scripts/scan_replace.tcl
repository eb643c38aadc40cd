# ============================================================================
# scan_replace.tcl
# Swap plain flops for their scan twins by odb
# ============================================================================

# scan_replace fails on ASAP7, so each DFFHQNx<n> becomes SDFHx<n> of the
# same threshold flavour here. Until the chains are stitched, SE follows
# scan_en and SI loops back from the flop's own QN.
#
# This runs on 1_synth.odb in a session without constraints. Rebuilt flops
# keep their names, so 1_synth.sdc binds to them when the floorplan reads it,
# whereas exceptions already read would lose their pins and widen.

read_db $::env(RESULTS_DIR)/1_synth.odb

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_net [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Flops to replace
# ----------------------------------------------------------------------------

set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} $master_name]} {
    lappend plain_flops $inst
  } elseif {[string match DFF* $master_name]} {
    puts "scan_replace: kept [$inst getName] ($master_name)"
  }
}

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# The pin lists differ, so swapMaster refuses. Each flop is rebuilt under its
# own name with the same connections.
foreach inst $plain_flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }

  set name       [$inst getName]
  set clock_net  [[$inst findITerm CLK] getNet]
  set data_net   [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}_qn"]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D]   connect $data_net
  [$scan_flop findITerm QN]  connect $output_net
  [$scan_flop findITerm SE]  connect $scan_net
  [$scan_flop findITerm SI]  connect $output_net
}

puts "scan_replace: [llength $plain_flops] flops replaced by SDFH"

write_db $::env(RESULTS_DIR)/1_synth.odb
