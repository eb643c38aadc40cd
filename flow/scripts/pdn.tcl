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
# M6 to M9 at 10.8 um: at 21.6 um, R06's sign-off found 15.9% of static drop,
# nearly all of it on the way from the SRAMs (9.2 mW each, 58% of the
# block's power in eight small outlines) to the M9 feed points. At 10.8 um,
# with the SRAM grid below, the static drop of R06's placement at the power
# of its sign-off run estimated 1.7% (grid study of the R08 changes).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 8.1
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.0   -pitch 10.8 -offset 10.8
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.0   -pitch 10.8 -offset 10.8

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
# them to M6 and M7 straps of the SRAM's own, which join the core grid's M7
# and M8. With only the M5 straps, the SRAM's current ran up to 16 um along
# 0.12 um of M5 to the two core M6 rungs that cross it, and through one M6 to
# M7 via of each: R06's sign-off put its worst drop on the SRAM's own node.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_MASTER) \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)] \
  -grid_over_boundary

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6

add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M7 M8}
