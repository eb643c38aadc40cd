# ============================================================================
# taps.tcl
# Well taps and end caps, rows cut around the SRAMs
# ============================================================================

# Taps stand 20 um apart, inside the 30 um that the kit allows from any cell,
# so that rows shortened beside the SRAMs keep their margin.
tapcell \
  -distance       20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
