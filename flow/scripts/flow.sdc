# ============================================================================
# flow.sdc
# Functional constraints with scan_en free, for the flow
# ============================================================================

source $::env(FUNC_SDC)

# The flow times scan_en and the shift paths at the core clock, so that the
# chains get hold repair. Sign-off holds scan_en by case analysis instead.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# The ring registers see scan_en across the clock boundary, which has no
# fixed phase. scan_en is static outside shift, where both clocks run at
# 10 ns, so its paths into the ring domain are left out here.
set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
