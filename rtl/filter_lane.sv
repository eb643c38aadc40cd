// ============================================================================
// filter_lane.sv
// Bilinear luma and chroma filter of one lane
// ============================================================================

module filter_lane
  import yuv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        probe_valid,
  input  context_t    probe_context,
  input  logic [39:0] luma_quad,
  input  logic [39:0] cb_quad,
  input  logic [39:0] cr_quad,
  output logic        filt_valid,
  output context_t    filt_context,
  output logic [11:0] filt_y,
  output logic [11:0] filt_cb,
  output logic [11:0] filt_cr,
  output logic        busy
);

  // --------------------------------------------------------------------------
  // Valid bits
  // --------------------------------------------------------------------------

  logic quad_valid;
  logic row_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      row_valid  <= 1'b0;
      filt_valid <= 1'b0;
    end else begin
      quad_valid <= probe_valid;
      row_valid  <= quad_valid;
      filt_valid <= row_valid;
    end
  end

  assign busy = quad_valid | row_valid | filt_valid;

  // --------------------------------------------------------------------------
  // Quad stage
  // --------------------------------------------------------------------------

  // The quads arrive straight from the SRAM outputs, so they are registered
  // before any logic.
  logic        quad_luma_clk;
  logic        quad_chroma_clk;
  context_t    quad_context;
  logic [39:0] quad_luma;
  logic [39:0] quad_cb;
  logic [39:0] quad_cr;

  clock_gate u_quad_luma_gate (
    .clk         (clk),
    .enable      (probe_valid),
    .test_enable (scan_en),
    .gated_clk   (quad_luma_clk)
  );

  clock_gate u_quad_chroma_gate (
    .clk         (clk),
    .enable      (probe_valid & probe_context.new_chroma),
    .test_enable (scan_en),
    .gated_clk   (quad_chroma_clk)
  );

  always_ff @(posedge quad_luma_clk) begin
    quad_context <= probe_context;
    quad_luma    <= luma_quad;
  end

  always_ff @(posedge quad_chroma_clk) begin
    quad_cb <= cb_quad;
    quad_cr <= cr_quad;
  end

  // --------------------------------------------------------------------------
  // Row stage
  // --------------------------------------------------------------------------

  logic [17:0] luma_top;
  logic [17:0] luma_bottom;
  logic [17:0] cb_top;
  logic [17:0] cb_bottom;
  logic [17:0] cr_top;
  logic [17:0] cr_bottom;

  bilinear_horizontal u_luma_row (
    .quad    (quad_luma),
    .depth10 (quad_context.depth10),
    .fx      (quad_context.fx_l),
    .top     (luma_top),
    .bottom  (luma_bottom)
  );

  bilinear_horizontal u_cb_row (
    .quad    (quad_cb),
    .depth10 (quad_context.depth10),
    .fx      (quad_context.fx_c),
    .top     (cb_top),
    .bottom  (cb_bottom)
  );

  bilinear_horizontal u_cr_row (
    .quad    (quad_cr),
    .depth10 (quad_context.depth10),
    .fx      (quad_context.fx_c),
    .top     (cr_top),
    .bottom  (cr_bottom)
  );

  logic        row_luma_clk;
  logic        row_chroma_clk;
  context_t    row_context;
  logic [17:0] row_luma_top;
  logic [17:0] row_luma_bottom;
  logic [8:0]  row_luma_fy_inverse;
  logic [17:0] row_cb_top;
  logic [17:0] row_cb_bottom;
  logic [17:0] row_cr_top;
  logic [17:0] row_cr_bottom;
  logic [8:0]  row_chroma_fy_inverse;

  clock_gate u_row_luma_gate (
    .clk         (clk),
    .enable      (quad_valid),
    .test_enable (scan_en),
    .gated_clk   (row_luma_clk)
  );

  clock_gate u_row_chroma_gate (
    .clk         (clk),
    .enable      (quad_valid & quad_context.new_chroma),
    .test_enable (scan_en),
    .gated_clk   (row_chroma_clk)
  );

  always_ff @(posedge row_luma_clk) begin
    row_context         <= quad_context;
    row_luma_top        <= luma_top;
    row_luma_bottom     <= luma_bottom;
    row_luma_fy_inverse <= 9'd256 - {1'b0, quad_context.fy_l};
  end

  always_ff @(posedge row_chroma_clk) begin
    row_cb_top            <= cb_top;
    row_cb_bottom         <= cb_bottom;
    row_cr_top            <= cr_top;
    row_cr_bottom         <= cr_bottom;
    row_chroma_fy_inverse <= 9'd256 - {1'b0, quad_context.fy_c};
  end

  // --------------------------------------------------------------------------
  // Column stage
  // --------------------------------------------------------------------------

  logic [11:0] luma_value;
  logic [11:0] cb_value;
  logic [11:0] cr_value;

  bilinear_vertical u_luma_column (
    .top        (row_luma_top),
    .bottom     (row_luma_bottom),
    .fy         (row_context.fy_l),
    .fy_inverse (row_luma_fy_inverse),
    .value      (luma_value)
  );

  bilinear_vertical u_cb_column (
    .top        (row_cb_top),
    .bottom     (row_cb_bottom),
    .fy         (row_context.fy_c),
    .fy_inverse (row_chroma_fy_inverse),
    .value      (cb_value)
  );

  bilinear_vertical u_cr_column (
    .top        (row_cr_top),
    .bottom     (row_cr_bottom),
    .fy         (row_context.fy_c),
    .fy_inverse (row_chroma_fy_inverse),
    .value      (cr_value)
  );

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  logic filt_luma_clk;
  logic filt_chroma_clk;

  clock_gate u_filt_luma_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (filt_luma_clk)
  );

  clock_gate u_filt_chroma_gate (
    .clk         (clk),
    .enable      (row_valid & row_context.new_chroma),
    .test_enable (scan_en),
    .gated_clk   (filt_chroma_clk)
  );

  // The fractions are used up here and leave as zeros. filt_cb and filt_cr
  // hold between new-chroma probes, which gives the reuse of the previous
  // CbCr for merged probes.
  always_ff @(posedge filt_luma_clk) begin
    filt_context      <= row_context;
    filt_context.spare <= 2'b00;
    filt_context.fy_c <= 8'd0;
    filt_context.fx_c <= 8'd0;
    filt_context.fy_l <= 8'd0;
    filt_context.fx_l <= 8'd0;
    filt_y            <= luma_value;
  end

  always_ff @(posedge filt_chroma_clk) begin
    filt_cb <= cb_value;
    filt_cr <= cr_value;
  end

endmodule
