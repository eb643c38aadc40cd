// ============================================================================
// pass_through.sv
// Two-stage load-return pass-through
// ============================================================================

module pass_through (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         pt_in_valid,
  input  logic [7:0]   pt_in_tag,
  input  logic [511:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [7:0]   pt_out_tag,
  output logic [511:0] pt_out_data
);

  // No reset on either stage, so a reset never drops a load return in flight.

  // --------------------------------------------------------------------------
  // Stage 1
  // --------------------------------------------------------------------------

  logic         stage1_valid;
  logic [7:0]   stage1_tag;
  logic [511:0] stage1_data;
  logic         stage1_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (pt_in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge clk) begin
    stage1_valid <= pt_in_valid;
  end

  always_ff @(posedge stage1_clk) begin
    stage1_tag  <= pt_in_tag;
    stage1_data <= pt_in_data;
  end

  // --------------------------------------------------------------------------
  // Stage 2
  // --------------------------------------------------------------------------

  logic stage2_clk;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge clk) begin
    pt_out_valid <= stage1_valid;
  end

  always_ff @(posedge stage2_clk) begin
    pt_out_tag  <= stage1_tag;
    pt_out_data <= stage1_data;
  end

endmodule
