# ============================================================================
# set_rc.tcl
# Wire parasitics for estimates: the platform's table, clock wires on M5,
# and resistance for M8 and M9
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/mm-unit, about M2's value. The
# tree is routed on M5 and above, which has 19, so insertion delay was
# overestimated by the stock setting.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid's drop
# analysis. Values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
