# ============================================================================
# clock_gates.tcl
# Split clock gates into clones beside their flops
# ============================================================================

# Sinks of one gate split by recursive bisection along the wider side, so
# that each group holds at most max_sinks pins close together.
proc bisect_sinks {sinks max_sinks} {
  if {[llength $sinks] <= $max_sinks} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks] \
                 [bisect_sinks [lrange $sorted $half end] $max_sinks]]
}

proc place_at_centroid {inst sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $sinks]
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

# Each gate that drives more than max_sinks clock pins is cloned, one clone
# for each group of nearby sinks, and every clone takes the gate's clock,
# enable and test enable. The gate's delay then stands alone between the
# tree's leaf level and the flops, with no subtree below it, so that an
# enable path loses only that delay and gated branches match the free ones.
proc split_clock_gates {max_sinks master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set clones 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set gated_net [$output getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend sinks $iterm
      }
    }
    $gate swapMaster $master
    set groups [bisect_sinks $sinks $max_sinks]
    place_at_centroid $gate [lindex $groups 0]

    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set clone [odb::dbInst_create $block $master "[$gate getName]_split$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_split$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      place_at_centroid $clone $group
      incr clones
    }
  }
  puts "clock_gates: [llength $gates] gates, $clones clones, at most $max_sinks sinks each"
}
