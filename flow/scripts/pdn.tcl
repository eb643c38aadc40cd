# ============================================================================
# pdn.tcl
# Power grid: rails, M5-M7 ladder, M8/M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 8.1
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.0   -pitch 21.6 -offset 10.8
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.0   -pitch 21.6 -offset 10.8

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules of the kit's deck, so their cut pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supplies are M4 bars across the whole macro. M5 straps over it tie
# them to the M6 rungs of the core grid.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_MASTER) \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)] \
  -grid_over_boundary

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
