// ============================================================================
// convert_accumulate.sv
// Colour matrix, weighted accumulation and FP16 output
// ============================================================================

module convert_accumulate
  import yuv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  config_t     active,
  input  logic        filt_valid,
  input  context_t    filt_context,
  input  logic [11:0] filt_y,
  input  logic [11:0] filt_cb,
  input  logic [11:0] filt_cr,
  output logic        result_valid,
  output logic [47:0] result_rgb,
  output logic [14:0] result_tag,
  output logic        result_position,
  output logic        result_both,
  output logic        busy
);

  // --------------------------------------------------------------------------
  // Per-probe fields carried down the pipe
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        new_chroma;
    logic        first;
    logic        last;
    logic [8:0]  weight;
    logic [14:0] tag;
    logic        position;
    logic        both;
  } probe_t;

  typedef struct packed {
    logic [14:0] tag;
    logic        position;
    logic        both;
  } pixel_info_t;

  probe_t filt_probe;

  assign filt_probe.new_chroma = filt_context.new_chroma;
  assign filt_probe.first      = filt_context.first;
  assign filt_probe.last       = filt_context.last;
  assign filt_probe.weight     = filt_context.weight;
  assign filt_probe.tag        = filt_context.tag;
  assign filt_probe.position   = filt_context.position;
  assign filt_probe.both       = filt_context.both;

  // --------------------------------------------------------------------------
  // Valid bits
  // --------------------------------------------------------------------------

  logic offset_valid;
  logic product_valid;
  logic clamp_valid;
  logic weight_valid;
  logic accumulate_valid;
  logic accumulate_done;
  logic pixel_open;
  logic scale_valid;
  logic normal_valid;
  logic align_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid     <= 1'b0;
      product_valid    <= 1'b0;
      clamp_valid      <= 1'b0;
      weight_valid     <= 1'b0;
      accumulate_valid <= 1'b0;
      accumulate_done  <= 1'b0;
      pixel_open       <= 1'b0;
      scale_valid      <= 1'b0;
      normal_valid     <= 1'b0;
      align_valid      <= 1'b0;
      result_valid     <= 1'b0;
    end else begin
      offset_valid     <= filt_valid;
      product_valid    <= offset_valid;
      clamp_valid      <= product_valid;
      weight_valid     <= clamp_valid;
      accumulate_valid <= weight_valid;
      accumulate_done  <= weight_valid & weight_probe.last;
      if (weight_valid) begin
        pixel_open <= !weight_probe.last;
      end
      scale_valid      <= accumulate_done;
      normal_valid     <= scale_valid;
      align_valid      <= normal_valid;
      result_valid     <= align_valid;
    end
  end

  assign busy = offset_valid | product_valid | clamp_valid | weight_valid | accumulate_done
              | pixel_open | scale_valid | normal_valid | align_valid | result_valid;

  // --------------------------------------------------------------------------
  // Offset stage
  // --------------------------------------------------------------------------

  logic               offset_luma_clk;
  logic               offset_chroma_clk;
  probe_t             offset_probe;
  logic signed [12:0] offset_y;
  logic signed [12:0] offset_cb;
  logic signed [12:0] offset_cr;

  clock_gate u_offset_luma_gate (
    .clk         (clk),
    .enable      (filt_valid),
    .test_enable (scan_en),
    .gated_clk   (offset_luma_clk)
  );

  clock_gate u_offset_chroma_gate (
    .clk         (clk),
    .enable      (filt_valid & filt_context.new_chroma),
    .test_enable (scan_en),
    .gated_clk   (offset_chroma_clk)
  );

  always_ff @(posedge offset_luma_clk) begin
    offset_probe <= filt_probe;
    offset_y     <= signed'({1'b0, filt_y}) - signed'({1'b0, active.y_offset, 2'b00});
  end

  always_ff @(posedge offset_chroma_clk) begin
    offset_cb <= signed'({1'b0, filt_cb}) - signed'({1'b0, active.c_offset, 2'b00});
    offset_cr <= signed'({1'b0, filt_cr}) - signed'({1'b0, active.c_offset, 2'b00});
  end

  // --------------------------------------------------------------------------
  // Product stage
  // --------------------------------------------------------------------------

  // The chroma products load only with new chroma. Between loads they still
  // hold the products of the latest CbCr, which is what merged probes reuse.
  logic                    product_luma_clk;
  logic                    product_chroma_clk;
  probe_t                  product_probe;
  logic signed [2:0][26:0] product_y;
  logic signed [2:0][26:0] product_cb;
  logic signed [2:0][26:0] product_cr;

  clock_gate u_product_luma_gate (
    .clk         (clk),
    .enable      (offset_valid),
    .test_enable (scan_en),
    .gated_clk   (product_luma_clk)
  );

  clock_gate u_product_chroma_gate (
    .clk         (clk),
    .enable      (offset_valid & offset_probe.new_chroma),
    .test_enable (scan_en),
    .gated_clk   (product_chroma_clk)
  );

  always_ff @(posedge product_luma_clk) begin
    product_probe <= offset_probe;
    for (int row = 0; row < 3; row++) begin
      product_y[row] <= signed'(active.coeff[3*row]) * offset_y;
    end
  end

  always_ff @(posedge product_chroma_clk) begin
    for (int row = 0; row < 3; row++) begin
      product_cb[row] <= signed'(active.coeff[3*row+1]) * offset_cb;
      product_cr[row] <= signed'(active.coeff[3*row+2]) * offset_cr;
    end
  end

  // --------------------------------------------------------------------------
  // Row sum and clamp stage
  // --------------------------------------------------------------------------

  logic                    clamp_clk;
  probe_t                  clamp_probe;
  logic signed [2:0][28:0] row_sum;
  logic        [2:0][12:0] row_clamped;
  logic        [2:0][12:0] clamp_color;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      row_sum[row] = 29'(product_y[row]) + 29'(product_cb[row]) + 29'(product_cr[row]) + 29'sd512;
      if (row_sum[row][28]) begin
        row_clamped[row] = 13'd0;
      end else if (row_sum[row][27:10] > 18'd4096) begin
        row_clamped[row] = 13'd4096;
      end else begin
        row_clamped[row] = row_sum[row][22:10];
      end
    end
  end

  clock_gate u_clamp_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (clamp_clk)
  );

  always_ff @(posedge clamp_clk) begin
    clamp_probe <= product_probe;
    clamp_color <= row_clamped;
  end

  // --------------------------------------------------------------------------
  // Weight stage
  // --------------------------------------------------------------------------

  logic             weight_clk;
  probe_t           weight_probe;
  logic [2:0][20:0] weight_color;

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (clamp_valid),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_probe <= clamp_probe;
    for (int row = 0; row < 3; row++) begin
      weight_color[row] <= clamp_probe.weight * clamp_color[row];
    end
  end

  // --------------------------------------------------------------------------
  // Accumulate stage
  // --------------------------------------------------------------------------

  // Only the add and the clear sit in the accumulator loop. The reciprocal
  // for the running weight sum is looked up here, so the scale stage can
  // start its multiply straight from registers.
  logic                         accumulate_clk;
  logic [2:0][ACC_WIDTH-1:0]    accumulator;
  logic [12:0]                  weight_sum;
  logic [12:0]                  weight_sum_next;
  logic [16:0]                  reciprocal;
  pixel_info_t                  accumulate_pixel;

  assign weight_sum_next = weight_probe.first ? 13'(weight_probe.weight) : weight_sum + 13'(weight_probe.weight);

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (weight_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    for (int row = 0; row < 3; row++) begin
      if (weight_probe.first) begin
        accumulator[row] <= ACC_WIDTH'(weight_color[row]);
      end else begin
        accumulator[row] <= accumulator[row] + ACC_WIDTH'(weight_color[row]);
      end
    end
    weight_sum                <= weight_sum_next;
    reciprocal                <= norm_recip(weight_sum_next[12:8]);
    accumulate_pixel.tag      <= weight_probe.tag;
    accumulate_pixel.position <= weight_probe.position;
    accumulate_pixel.both     <= weight_probe.both;
  end

  // --------------------------------------------------------------------------
  // Scale stage
  // --------------------------------------------------------------------------

  // The 26x17 product is split on the reciprocal into two partial products,
  // summed one stage later.
  logic             scale_clk;
  pixel_info_t      scale_pixel;
  logic [2:0][34:0] scale_low;
  logic [2:0][33:0] scale_high;

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (accumulate_done),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_pixel <= accumulate_pixel;
    for (int row = 0; row < 3; row++) begin
      scale_low[row]  <= accumulator[row] * reciprocal[8:0];
      scale_high[row] <= accumulator[row] * reciprocal[16:9];
    end
  end

  // --------------------------------------------------------------------------
  // Normalize stage
  // --------------------------------------------------------------------------

  logic             normal_clk;
  pixel_info_t      normal_pixel;
  logic [2:0][42:0] scale_sum;
  logic [2:0][24:0] normal_value;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      scale_sum[row] = 43'(scale_low[row]) + {scale_high[row], 9'd0};
    end
  end

  clock_gate u_normal_gate (
    .clk         (clk),
    .enable      (scale_valid),
    .test_enable (scan_en),
    .gated_clk   (normal_clk)
  );

  always_ff @(posedge normal_clk) begin
    normal_pixel <= scale_pixel;
    for (int row = 0; row < 3; row++) begin
      if (|scale_sum[row][42:36]) begin
        normal_value[row] <= 25'h1000000;
      end else begin
        normal_value[row] <= scale_sum[row][36:12];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Align stage
  // --------------------------------------------------------------------------

  logic             align_clk;
  pixel_info_t      align_pixel;
  logic [2:0][3:0]  shift;
  logic [2:0][10:0] mantissa;
  logic [2:0]       guard;
  logic [2:0]       sticky;
  logic [2:0][3:0]  align_shift;
  logic [2:0][10:0] align_mantissa;
  logic [2:0]       align_guard;
  logic [2:0]       align_sticky;

  for (genvar row = 0; row < 3; row++) begin : g_align
    fp16_align u_align (
      .value    (normal_value[row]),
      .shift    (shift[row]),
      .mantissa (mantissa[row]),
      .guard    (guard[row]),
      .sticky   (sticky[row])
    );
  end

  clock_gate u_align_gate (
    .clk         (clk),
    .enable      (normal_valid),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_pixel    <= normal_pixel;
    align_shift    <= shift;
    align_mantissa <= mantissa;
    align_guard    <= guard;
    align_sticky   <= sticky;
  end

  // --------------------------------------------------------------------------
  // Result stage
  // --------------------------------------------------------------------------

  logic             result_clk;
  logic [2:0][15:0] half;

  for (genvar row = 0; row < 3; row++) begin : g_round
    fp16_round u_round (
      .shift    (align_shift[row]),
      .mantissa (align_mantissa[row]),
      .guard    (align_guard[row]),
      .sticky   (align_sticky[row]),
      .half     (half[row])
    );
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (align_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_rgb      <= {half[2], half[1], half[0]};
    result_tag      <= align_pixel.tag;
    result_position <= align_pixel.position;
    result_both     <= align_pixel.both;
  end

endmodule
