# ============================================================================
# yuv_sampler_shift.sdc
# Scan shift mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The FIFO SRAM has a typical view only, so its arcs carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Shift holds scan_en high: every scan flop takes SI and every clock gate
# is open, so the chains shift on both clocks.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budget reference
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers, which sdc.tcl
# finds once the tree is built (plain -clock before that).
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chain 15 holds the ring flops and shifts on ring_clk, the others on clk.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_clock -max 3000 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0    $core_scan_inputs
set_output_delay {*}$core_clock -max 3000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0    $core_scan_outputs

set_input_delay  {*}$ring_clock -max 3000 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_clock -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0    [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# The tester drives and samples every other port at the shift budget too.
set core_inputs  [get_ports {pix_req_valid pix_req_data[*] res_ready tex_req_ready tex_rtn_valid tex_rtn_data[*] pt_in_*}]
set core_outputs [get_ports {pix_req_ready res_valid res_data[*] tex_req_valid tex_req_data[*] tex_rtn_credit[*] pt_out_*}]
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$core_clock -max 3000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

set_input_delay  {*}$ring_clock -max 3000 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 3000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n is asserted without a clock and released through u_core_reset, so
# only its delay to the synchronizer's clear pins is bounded.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_core_reset/*/RESETN]
# Same reason: no hold relation exists with the asynchronous source.
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_core_reset/*/RESETN]

# ring_rst_n is released through u_ring_reset in the ring domain.
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_ring_reset/*/RESETN]
# Same reason: no hold relation exists with the asynchronous source.
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins u_ring_reset/*/RESETN]

# ----------------------------------------------------------------------------
# Commit handshake between ring_clk and clk
# ----------------------------------------------------------------------------

set request_first_stage     [get_pins u_config/u_commit/u_request_sync/meta*/D]
set acknowledge_first_stage [get_pins u_config/u_node/u_acknowledge_sync/meta*/D]
set armed_first_stage       [get_pins u_config/u_node/u_armed_sync/meta*/D]
set pending_inputs          [get_pins u_config/u_commit/pending*/D]

# The commit request enters the core through a two-flop synchronizer. Its
# wire is bounded by one core period so that the settling time holds.
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_first_stage
# Same reason: the capture edge has no fixed phase to the launch edge.
set_false_path -hold -from [get_clocks ring_clk] -to $request_first_stage

# The acknowledge returns through a two-flop synchronizer in the ring domain.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_first_stage
# Same reason: the capture edge has no fixed phase to the launch edge.
set_false_path -hold -from [get_clocks clk] -to $acknowledge_first_stage

# The armed flag returns through a two-flop synchronizer in the ring domain.
# It rises at least one core period before the acknowledge can rise, and must
# reach its synchronizer first, so its wire is bounded by half a core period.
set_max_delay 444 -ignore_clock_latency -from [get_clocks clk] -to $armed_first_stage
# Same reason: the capture edge has no fixed phase to the launch edge.
set_false_path -hold -from [get_clocks clk] -to $armed_first_stage

# The shadow stays unchanged from the request until the acknowledge is seen
# in the ring domain, and the pending set loads only after the synchronized
# request. One core period keeps every bit settled before that load.
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to $pending_inputs
# Same reason: the shadow is static whenever the pending set loads.
set_false_path -hold -from [get_clocks ring_clk] -to $pending_inputs
