# ============================================================================
# macros.tcl
# FIFO SRAM rows at the east end of each lane band
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

lassign [core_box] core_lx core_ly core_ux core_uy
set halo    $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

# ----------------------------------------------------------------------------
# Track alignment
# ----------------------------------------------------------------------------

# The SRAM pins sit on the west edge on M4 at a 0.144 um pitch. The origin is
# snapped so that their centres land on M4 tracks in either orientation.
set m4_layer    [[ord::get_db_tech] findLayer M4]
set m4_grid     [[ord::get_db_block] findTrackGrid $m4_layer]
set m4_tracks   [$m4_grid getGridY]
set ::m4_offset [microns [lindex $m4_tracks 0]]
set ::m4_pitch  [microns [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]]

set master      [[ord::get_db] findMaster $::env(MACRO_MASTER)]
set width       [microns [$master getWidth]]
set height      [microns [$master getHeight]]
set pin_box     [[lindex [[$master findMTerm "rdata_out\[0\]"] getMPins] 0] getBBox]
set pin_centre  [expr {([microns [$pin_box yMin]] + [microns [$pin_box yMax]]) / 2.0}]

proc track_aligned_y {wanted pin_offset} {
  set steps [expr {round(($wanted + $pin_offset - $::m4_offset) / $::m4_pitch)}]
  return [expr {$::m4_offset + $steps * $::m4_pitch - $pin_offset}]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Lane 0 stacks its row against the top of its band and lane 1 against the
# bottom of its own, mirrored, so the texel return pins between the two bands
# face standard cells rather than SRAMs. Pins face west in both.
set lanes [dict create]
foreach inst [macro_insts] {
  dict lappend lanes [lane_of [$inst getName]] $inst
}

dict for {lane insts} $lanes {
  if {[llength $insts] != 4} {
    error "lane $lane has [llength $insts] SRAMs, not 4"
  }
  lassign [band lane$lane] band_bottom band_top

  if {$lane % 2 == 0} {
    set orientation R0
    set pin_offset $pin_centre
    set wanted_y [expr {$band_top - $halo - $height}]
    set y [track_aligned_y $wanted_y $pin_offset]
    if {$y > $wanted_y} {
      set y [expr {$y - $::m4_pitch}]
    }
  } else {
    set orientation MX
    set pin_offset [expr {$height - $pin_centre}]
    set wanted_y [expr {$band_bottom + $halo}]
    set y [track_aligned_y $wanted_y $pin_offset]
    if {$y < $wanted_y} {
      set y [expr {$y + $::m4_pitch}]
    }
  }

  # East to west, flush with the core edge, one pin channel west of each.
  set x [expr {floor(($core_ux - $width) / $::m4_pitch) * $::m4_pitch}]
  foreach inst [lreverse $insts] {
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    set x [expr {$x - $width - $channel}]
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A hard blockage of one halo around every SRAM. The rows are cut to the same
# halo by the tap script.
foreach inst [macro_insts] {
  lassign [box_microns [$inst getBBox]] macro_lx macro_ly macro_ux macro_uy
  set region [list [expr {max($core_lx, $macro_lx - $halo)}] [expr {max($core_ly, $macro_ly - $halo)}] \
                   [expr {min($core_ux, $macro_ux + $halo)}] [expr {min($core_uy, $macro_uy + $halo)}]]
  create_blockage -region $region -inst [$inst getName]
}
