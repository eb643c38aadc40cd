// ============================================================================
// texel_return_port.sv
// Texel return input flops and slot broadcast
// ============================================================================

module texel_return_port
  import yuv_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          tex_rtn_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0]                  tex_rtn_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0]                    rtn_valid,
  output logic [2:0][RTN_SLOT_USED-1:0] rtn_slot,
  output logic                          busy
);

  // --------------------------------------------------------------------------
  // Input flops
  // --------------------------------------------------------------------------

  logic beat_valid;
  logic slot_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= tex_rtn_valid;
    end
  end

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (tex_rtn_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // Slot bit 84 and beat bit 255 are reserved and not captured.
  for (genvar k = 0; k < 3; k++) begin : slot
    always_ff @(posedge slot_clk) begin
      rtn_slot[k] <= tex_rtn_data[RTN_SLOT_BITS*k +: RTN_SLOT_USED];
    end

    assign rtn_valid[k] = beat_valid & rtn_slot[k][RTN_SLOT_USED-1];
  end

  assign busy = beat_valid;

endmodule
