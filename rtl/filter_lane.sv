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
  logic sum_valid;
  logic column_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid   <= 1'b0;
      row_valid    <= 1'b0;
      sum_valid    <= 1'b0;
      column_valid <= 1'b0;
      filt_valid   <= 1'b0;
    end else begin
      quad_valid   <= probe_valid;
      row_valid    <= quad_valid;
      sum_valid    <= row_valid;
      column_valid <= sum_valid;
      filt_valid   <= column_valid;
    end
  end

  assign busy = quad_valid | row_valid | sum_valid | column_valid | filt_valid;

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

  logic [1:0][17:0] luma_top;
  logic [1:0][17:0] luma_bottom;
  logic [1:0][17:0] cb_top;
  logic [1:0][17:0] cb_bottom;
  logic [1:0][17:0] cr_top;
  logic [1:0][17:0] cr_bottom;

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

  logic             row_luma_clk;
  logic             row_chroma_clk;
  context_t         row_context;
  logic [1:0][17:0] row_luma_top;
  logic [1:0][17:0] row_luma_bottom;
  logic [1:0][17:0] row_cb_top;
  logic [1:0][17:0] row_cb_bottom;
  logic [1:0][17:0] row_cr_top;
  logic [1:0][17:0] row_cr_bottom;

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
    row_context     <= quad_context;
    row_luma_top    <= luma_top;
    row_luma_bottom <= luma_bottom;
  end

  always_ff @(posedge row_chroma_clk) begin
    row_cb_top    <= cb_top;
    row_cb_bottom <= cb_bottom;
    row_cr_top    <= cr_top;
    row_cr_bottom <= cr_bottom;
  end

  // --------------------------------------------------------------------------
  // Sum stage
  // --------------------------------------------------------------------------

  logic        sum_luma_clk;
  logic        sum_chroma_clk;
  context_t    sum_context;
  logic [17:0] sum_luma_top;
  logic [17:0] sum_luma_bottom;
  logic [17:0] sum_cb_top;
  logic [17:0] sum_cb_bottom;
  logic [17:0] sum_cr_top;
  logic [17:0] sum_cr_bottom;

  clock_gate u_sum_luma_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_luma_clk)
  );

  clock_gate u_sum_chroma_gate (
    .clk         (clk),
    .enable      (row_valid & row_context.new_chroma),
    .test_enable (scan_en),
    .gated_clk   (sum_chroma_clk)
  );

  always_ff @(posedge sum_luma_clk) begin
    sum_context     <= row_context;
    sum_luma_top    <= row_luma_top[0] + row_luma_top[1];
    sum_luma_bottom <= row_luma_bottom[0] + row_luma_bottom[1];
  end

  always_ff @(posedge sum_chroma_clk) begin
    sum_cb_top    <= row_cb_top[0] + row_cb_top[1];
    sum_cb_bottom <= row_cb_bottom[0] + row_cb_bottom[1];
    sum_cr_top    <= row_cr_top[0] + row_cr_top[1];
    sum_cr_bottom <= row_cr_bottom[0] + row_cr_bottom[1];
  end

  // --------------------------------------------------------------------------
  // Column stage
  // --------------------------------------------------------------------------

  logic [1:0][25:0] luma_partial;
  logic [1:0][25:0] cb_partial;
  logic [1:0][25:0] cr_partial;

  bilinear_vertical u_luma_column (
    .top     (sum_luma_top),
    .bottom  (sum_luma_bottom),
    .fy      (sum_context.fy_l),
    .partial (luma_partial)
  );

  bilinear_vertical u_cb_column (
    .top     (sum_cb_top),
    .bottom  (sum_cb_bottom),
    .fy      (sum_context.fy_c),
    .partial (cb_partial)
  );

  bilinear_vertical u_cr_column (
    .top     (sum_cr_top),
    .bottom  (sum_cr_bottom),
    .fy      (sum_context.fy_c),
    .partial (cr_partial)
  );

  logic             column_luma_clk;
  logic             column_chroma_clk;
  context_t         column_context;
  logic [1:0][25:0] column_luma;
  logic [1:0][25:0] column_cb;
  logic [1:0][25:0] column_cr;

  clock_gate u_column_luma_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (column_luma_clk)
  );

  clock_gate u_column_chroma_gate (
    .clk         (clk),
    .enable      (sum_valid & sum_context.new_chroma),
    .test_enable (scan_en),
    .gated_clk   (column_chroma_clk)
  );

  always_ff @(posedge column_luma_clk) begin
    column_context <= sum_context;
    column_luma    <= luma_partial;
  end

  always_ff @(posedge column_chroma_clk) begin
    column_cb <= cb_partial;
    column_cr <= cr_partial;
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  logic [11:0] luma_value;
  logic [11:0] cb_value;
  logic [11:0] cr_value;

  bilinear_result u_luma_result (
    .partial (column_luma),
    .value   (luma_value)
  );

  bilinear_result u_cb_result (
    .partial (column_cb),
    .value   (cb_value)
  );

  bilinear_result u_cr_result (
    .partial (column_cr),
    .value   (cr_value)
  );

  logic     filt_luma_clk;
  logic     filt_chroma_clk;
  context_t filt_fields;

  clock_gate u_filt_luma_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (filt_luma_clk)
  );

  clock_gate u_filt_chroma_gate (
    .clk         (clk),
    .enable      (column_valid & column_context.new_chroma),
    .test_enable (scan_en),
    .gated_clk   (filt_chroma_clk)
  );

  // filt_cb and filt_cr hold between new-chroma probes, which hands the
  // previous CbCr to merged probes.
  always_ff @(posedge filt_luma_clk) begin
    filt_fields <= column_context;
    filt_y      <= luma_value;
  end

  always_ff @(posedge filt_chroma_clk) begin
    filt_cb <= cb_value;
    filt_cr <= cr_value;
  end

  // The fractions are used up here and leave as zeros.
  always_comb begin
    filt_context      = filt_fields;
    filt_context.fy_c = 8'd0;
    filt_context.fx_c = 8'd0;
    filt_context.fy_l = 8'd0;
    filt_context.fx_l = 8'd0;
  end

endmodule
