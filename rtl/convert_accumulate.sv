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

  localparam int SUM_WIDTH   = 28;
  localparam int SCALE_WIDTH = 43;

  // --------------------------------------------------------------------------
  // Fields carried down the pipe
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [14:0] tag;
    logic        position;
    logic        both;
  } pixel_info_t;

  typedef struct packed {
    logic        new_chroma;
    logic        first;
    logic        last;
    logic [8:0]  weight;
    pixel_info_t pixel;
  } probe_t;

  typedef struct packed {
    logic [3:0] negative;
    logic [4:0] one;
    logic [4:0] two;
  } weight_digits_t;

  typedef struct packed {
    logic [6:0] negative;
    logic [6:0] one;
    logic [6:0] two;
  } digits_t;

  // --------------------------------------------------------------------------
  // Row pairs as held
  // --------------------------------------------------------------------------

  // Some bits of the carry-save pairs are the same for every input: bit 27 of
  // a product's sum row is set and bits 5 and 3:0 of its carry row clear, and
  // bits 25:23 of a weighted sum row are set and bits 25:24, 4 and 2:0 of its
  // carry row clear. Synthesis keeps no flop for such a bit, so they are not
  // held here either and are put back where the pairs are read. The register
  // check against the RTL needs both to hold the same bits.
  typedef struct packed {
    logic [SUM_WIDTH-1:6] carry_high;
    logic                 carry_low;
    logic [SUM_WIDTH-2:0] sum;
  } product_held_t;

  typedef struct packed {
    logic [ACC_WIDTH-3:5] carry_high;
    logic                 carry_low;
    logic [ACC_WIDTH-4:0] sum;
  } weight_held_t;

  function automatic product_held_t hold_product(input logic [1:0][SUM_WIDTH-1:0] rows);
    return {rows[1][SUM_WIDTH-1:6], rows[1][4], rows[0][SUM_WIDTH-2:0]};
  endfunction

  function automatic logic [1:0][SUM_WIDTH-1:0] expand_product(input product_held_t held);
    return {held.carry_high, 1'b0, held.carry_low, 4'b0000, 1'b1, held.sum};
  endfunction

  function automatic weight_held_t hold_weighted(input logic [1:0][ACC_WIDTH-1:0] rows);
    return {rows[1][ACC_WIDTH-3:5], rows[1][3], rows[0][ACC_WIDTH-4:0]};
  endfunction

  function automatic logic [1:0][ACC_WIDTH-1:0] expand_weighted(input weight_held_t held);
    return {2'b00, held.carry_high, 1'b0, held.carry_low, 3'b000, 3'b111, held.sum};
  endfunction

  probe_t filt_probe;

  assign filt_probe.new_chroma     = filt_context.new_chroma;
  assign filt_probe.first          = filt_context.first;
  assign filt_probe.last           = filt_context.last;
  assign filt_probe.weight         = filt_context.weight;
  assign filt_probe.pixel.tag      = filt_context.tag;
  assign filt_probe.pixel.position = filt_context.position;
  assign filt_probe.pixel.both     = filt_context.both;

  // --------------------------------------------------------------------------
  // Valid bits
  // --------------------------------------------------------------------------

  logic offset_valid;
  logic product_valid;
  logic sum_valid;
  logic total_valid;
  logic weight_valid;
  logic weight_last;
  logic accumulate_done;
  logic pixel_open;
  logic merge_valid;
  logic scale_valid;
  logic carry_valid;
  logic normal_valid;
  logic align_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid    <= 1'b0;
      product_valid   <= 1'b0;
      sum_valid       <= 1'b0;
      total_valid     <= 1'b0;
      weight_valid    <= 1'b0;
      accumulate_done <= 1'b0;
      pixel_open      <= 1'b0;
      merge_valid     <= 1'b0;
      scale_valid     <= 1'b0;
      carry_valid     <= 1'b0;
      normal_valid    <= 1'b0;
      align_valid     <= 1'b0;
      result_valid    <= 1'b0;
    end else begin
      offset_valid    <= filt_valid;
      product_valid   <= offset_valid;
      sum_valid       <= product_valid;
      total_valid     <= sum_valid;
      weight_valid    <= total_valid;
      accumulate_done <= weight_valid & weight_last;
      if (weight_valid) begin
        pixel_open <= !weight_last;
      end
      merge_valid     <= accumulate_done;
      scale_valid     <= merge_valid;
      carry_valid     <= scale_valid;
      normal_valid    <= carry_valid;
      align_valid     <= normal_valid;
      result_valid    <= align_valid;
    end
  end

  assign busy = offset_valid | product_valid | sum_valid | total_valid | weight_valid
              | accumulate_done | pixel_open | merge_valid | scale_valid
              | carry_valid | normal_valid | align_valid | result_valid;

  // --------------------------------------------------------------------------
  // Offset stage
  // --------------------------------------------------------------------------

  // The offsets are copied next to the lane every cycle, so the long wires
  // from the configuration registers end at flops. The active set only
  // changes with the block empty, many cycles before a probe gets here.
  logic [9:0] y_offset;
  logic [9:0] c_offset;

  always_ff @(posedge clk) begin
    y_offset <= active.y_offset;
    c_offset <= active.c_offset;
  end

  // The differences leave this stage Booth coded, so the product stage
  // starts at the row select.
  logic [13:0] difference_y;
  logic [13:0] difference_cb;
  logic [13:0] difference_cr;
  digits_t     digits_y;
  digits_t     digits_cb;
  digits_t     digits_cr;

  assign difference_y  = {2'b00, filt_y} - {2'b00, y_offset, 2'b00};
  assign difference_cb = {2'b00, filt_cb} - {2'b00, c_offset, 2'b00};
  assign difference_cr = {2'b00, filt_cr} - {2'b00, c_offset, 2'b00};

  convert_booth_encode #(
    .DIGITS (7)
  ) u_encode_y (
    .multiplier (difference_y),
    .negative   (digits_y.negative),
    .one        (digits_y.one),
    .two        (digits_y.two)
  );

  convert_booth_encode #(
    .DIGITS (7)
  ) u_encode_cb (
    .multiplier (difference_cb),
    .negative   (digits_cb.negative),
    .one        (digits_cb.one),
    .two        (digits_cb.two)
  );

  convert_booth_encode #(
    .DIGITS (7)
  ) u_encode_cr (
    .multiplier (difference_cr),
    .negative   (digits_cr.negative),
    .one        (digits_cr.one),
    .two        (digits_cr.two)
  );

  logic    offset_luma_clk;
  logic    offset_chroma_clk;
  probe_t  offset_probe;
  digits_t offset_y;
  digits_t offset_cb;
  digits_t offset_cr;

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
    offset_y     <= digits_y;
  end

  always_ff @(posedge offset_chroma_clk) begin
    offset_cb <= digits_cb;
    offset_cr <= digits_cr;
  end

  // --------------------------------------------------------------------------
  // Product stage
  // --------------------------------------------------------------------------

  // Each of the nine products is reduced to two rows on its own. The eighth
  // row holds the last digit's +1 at bit 12, and for the luma product also
  // the rounding half (512) of the row sum.
  logic [2:0][1:0][SUM_WIDTH-1:0] partial_y;
  logic [2:0][1:0][SUM_WIDTH-1:0] partial_cb;
  logic [2:0][1:0][SUM_WIDTH-1:0] partial_cr;
  logic [SUM_WIDTH-1:0]           tail_y;
  logic [SUM_WIDTH-1:0]           tail_cb;
  logic [SUM_WIDTH-1:0]           tail_cr;
  product_held_t [2:0]            held_y;
  product_held_t [2:0]            held_cb;
  product_held_t [2:0]            held_cr;

  assign tail_y  = (SUM_WIDTH'(offset_y.negative[6]) << 12) | SUM_WIDTH'(512);
  assign tail_cb = SUM_WIDTH'(offset_cb.negative[6]) << 12;
  assign tail_cr = SUM_WIDTH'(offset_cr.negative[6]) << 12;

  for (genvar row = 0; row < 3; row++) begin : g_product
    logic [6:0][SUM_WIDTH-1:0] rows_y;
    logic [6:0][SUM_WIDTH-1:0] rows_cb;
    logic [6:0][SUM_WIDTH-1:0] rows_cr;

    convert_booth_rows #(
      .MULTIPLICAND_WIDTH (14),
      .DIGITS             (7),
      .WIDTH              (SUM_WIDTH)
    ) u_rows_y (
      .multiplicand (active.coeff[3*row]),
      .negative     (offset_y.negative),
      .one          (offset_y.one),
      .two          (offset_y.two),
      .rows         (rows_y)
    );

    convert_booth_rows #(
      .MULTIPLICAND_WIDTH (14),
      .DIGITS             (7),
      .WIDTH              (SUM_WIDTH)
    ) u_rows_cb (
      .multiplicand (active.coeff[3*row+1]),
      .negative     (offset_cb.negative),
      .one          (offset_cb.one),
      .two          (offset_cb.two),
      .rows         (rows_cb)
    );

    convert_booth_rows #(
      .MULTIPLICAND_WIDTH (14),
      .DIGITS             (7),
      .WIDTH              (SUM_WIDTH)
    ) u_rows_cr (
      .multiplicand (active.coeff[3*row+2]),
      .negative     (offset_cr.negative),
      .one          (offset_cr.one),
      .two          (offset_cr.two),
      .rows         (rows_cr)
    );

    filter_carry_save #(
      .ROWS  (8),
      .WIDTH (SUM_WIDTH)
    ) u_reduce_y (
      .rows    ({tail_y, rows_y}),
      .reduced (partial_y[row])
    );

    filter_carry_save #(
      .ROWS  (8),
      .WIDTH (SUM_WIDTH)
    ) u_reduce_cb (
      .rows    ({tail_cb, rows_cb}),
      .reduced (partial_cb[row])
    );

    filter_carry_save #(
      .ROWS  (8),
      .WIDTH (SUM_WIDTH)
    ) u_reduce_cr (
      .rows    ({tail_cr, rows_cr}),
      .reduced (partial_cr[row])
    );

    assign held_y[row]  = hold_product(partial_y[row]);
    assign held_cb[row] = hold_product(partial_cb[row]);
    assign held_cr[row] = hold_product(partial_cr[row]);
  end

  // The chroma rows load only with new chroma. In between they hold the
  // products of the latest CbCr, which is what merged probes reuse.
  logic                product_luma_clk;
  logic                product_chroma_clk;
  probe_t              product_probe;
  product_held_t [2:0] product_y;
  product_held_t [2:0] product_cb;
  product_held_t [2:0] product_cr;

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
    product_y     <= held_y;
  end

  always_ff @(posedge product_chroma_clk) begin
    product_cb <= held_cb;
    product_cr <= held_cr;
  end

  // --------------------------------------------------------------------------
  // Sum stage
  // --------------------------------------------------------------------------

  // Only bits 27:10 of the row sum are kept. The carry out of bits 9:0 is
  // formed here, which leaves the total stage an 18-bit add.
  logic [2:0][1:0][SUM_WIDTH-1:0]  row_sum;
  logic [2:0][1:0][SUM_WIDTH-1:10] row_high;
  logic [2:0]                      row_carry;
  weight_digits_t                  weight_digits;

  for (genvar row = 0; row < 3; row++) begin : g_sum
    logic [10:0] low_sum;

    filter_carry_save #(
      .ROWS  (6),
      .WIDTH (SUM_WIDTH)
    ) u_reduce (
      .rows    ({expand_product(product_cr[row]), expand_product(product_cb[row]), expand_product(product_y[row])}),
      .reduced (row_sum[row])
    );

    assign low_sum          = {1'b0, row_sum[row][0][9:0]} + {1'b0, row_sum[row][1][9:0]};
    assign row_carry[row]   = low_sum[10];
    assign row_high[row][0] = row_sum[row][0][SUM_WIDTH-1:10];
    assign row_high[row][1] = row_sum[row][1][SUM_WIDTH-1:10];
  end

  // The weight is at most 256, so the top digit is never negative and that
  // bit is not held.
  // verilator lint_off UNUSEDSIGNAL
  logic [4:0] weight_negative;
  // verilator lint_on UNUSEDSIGNAL

  assign weight_digits.negative = weight_negative[3:0];

  convert_booth_encode #(
    .DIGITS (5)
  ) u_encode_weight (
    .multiplier ({1'b0, product_probe.weight}),
    .negative   (weight_negative),
    .one        (weight_digits.one),
    .two        (weight_digits.two)
  );

  logic                            sum_clk;
  probe_t                          sum_probe;
  weight_digits_t                  sum_weight;
  logic [2:0][1:0][SUM_WIDTH-1:10] sum_rows;
  logic [2:0]                      sum_carry;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_probe  <= product_probe;
    sum_weight <= weight_digits;
    sum_carry  <= row_carry;
    sum_rows   <= row_high;
  end

  // --------------------------------------------------------------------------
  // Total stage
  // --------------------------------------------------------------------------

  // Bit 27 is the sign and bits 26:10 the integer part of the 10.2 colour.
  logic [2:0][SUM_WIDTH-1:10] row_total;

  for (genvar row = 0; row < 3; row++) begin : g_total
    assign row_total[row] = sum_rows[row][0] + sum_rows[row][1] + (SUM_WIDTH-10)'(sum_carry[row]);
  end

  logic                       total_clk;
  probe_t                     total_probe;
  weight_digits_t             total_weight;
  logic [2:0][SUM_WIDTH-1:10] total_color;

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_probe  <= sum_probe;
    total_weight <= sum_weight;
    total_color  <= row_total;
  end

  // --------------------------------------------------------------------------
  // Weight stage
  // --------------------------------------------------------------------------

  // The weight is at most 256, so its top Booth digit is never negative and
  // needs no tail. The colour is widened to 16 bits so that the rows are exact
  // modulo 2^26, the modulus of the accumulator.
  logic [2:0][1:0][ACC_WIDTH-1:0] weighted;
  weight_held_t [2:0]             held_weighted;

  for (genvar row = 0; row < 3; row++) begin : g_weight
    logic [12:0]               clamped;
    logic [4:0][ACC_WIDTH-1:0] rows;

    always_comb begin
      if (total_color[row][SUM_WIDTH-1]) begin
        clamped = 13'd0;
      end else if (total_color[row][SUM_WIDTH-2:10] > 17'd4096) begin
        clamped = 13'd4096;
      end else begin
        clamped = total_color[row][22:10];
      end
    end

    convert_booth_rows #(
      .MULTIPLICAND_WIDTH (16),
      .DIGITS             (5),
      .WIDTH              (ACC_WIDTH)
    ) u_rows (
      .multiplicand ({3'b000, clamped}),
      .negative     ({1'b0, total_weight.negative}),
      .one          (total_weight.one),
      .two          (total_weight.two),
      .rows         (rows)
    );

    filter_carry_save #(
      .ROWS  (5),
      .WIDTH (ACC_WIDTH)
    ) u_reduce (
      .rows    (rows),
      .reduced (weighted[row])
    );

    assign held_weighted[row] = hold_weighted(weighted[row]);
  end

  logic               weight_clk;
  probe_t             weight_probe;
  weight_held_t [2:0] weight_rows;

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_probe <= total_probe;
    weight_rows  <= held_weighted;
  end

  assign weight_last = weight_probe.last;

  // --------------------------------------------------------------------------
  // Accumulate stage
  // --------------------------------------------------------------------------

  // The accumulators are kept in carry-save form, so the loop is only the
  // clear and two carry-save levels. They are resolved once per pixel in the
  // next stage. The sum is exact modulo 2^26 and never exceeds 2^24.
  logic [2:0][1:0][ACC_WIDTH-1:0] accumulator;
  logic [2:0][1:0][ACC_WIDTH-1:0] accumulator_next;
  logic [12:0]                    weight_sum;
  logic [12:0]                    weight_sum_next;

  for (genvar row = 0; row < 3; row++) begin : g_accumulate
    logic [1:0][ACC_WIDTH-1:0] base;

    assign base = weight_probe.first ? '0 : accumulator[row];

    filter_carry_save #(
      .ROWS  (4),
      .WIDTH (ACC_WIDTH)
    ) u_reduce (
      .rows    ({base, expand_weighted(weight_rows[row])}),
      .reduced (accumulator_next[row])
    );
  end

  assign weight_sum_next = (weight_probe.first ? 13'd0 : weight_sum) + 13'(weight_probe.weight);

  logic        accumulate_clk;
  pixel_info_t accumulate_pixel;

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (weight_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulator      <= accumulator_next;
    weight_sum       <= weight_sum_next;
    accumulate_pixel <= weight_probe.pixel;
  end

  // --------------------------------------------------------------------------
  // Merge stage
  // --------------------------------------------------------------------------

  // The next pixel may already be accumulating, so this stage takes the
  // finished sums in the cycle after the last probe and resolves the
  // carry-save pairs.
  logic [2:0][ACC_WIDTH-1:0] accumulator_total;
  logic [17:0]               reciprocal;
  logic [8:0]                reciprocal_negative;
  logic [8:0]                reciprocal_one;
  logic [8:0]                reciprocal_two;
  logic [4:0]                probe_total;

  for (genvar row = 0; row < 3; row++) begin : g_merge
    assign accumulator_total[row] = accumulator[row][0] + accumulator[row][1];
  end

  assign probe_total = weight_sum[12:8];

  // The table is written as a sum of decoded constants rather than a case,
  // so that synthesis cannot turn it into a ROM and pull the weight sum
  // register behind it.
  always_comb begin
    reciprocal = '0;
    for (int count = 1; count <= 16; count++) begin
      if (probe_total == 5'(count)) begin
        reciprocal = reciprocal | {1'b0, norm_recip(5'(count))};
      end
    end
  end

  convert_booth_encode #(
    .DIGITS (9)
  ) u_encode_reciprocal (
    .multiplier (reciprocal),
    .negative   (reciprocal_negative),
    .one        (reciprocal_one),
    .two        (reciprocal_two)
  );

  logic                      merge_clk;
  pixel_info_t               merge_pixel;
  logic [2:0][ACC_WIDTH-1:0] merge_sum;
  logic [8:0]                merge_negative;
  logic [8:0]                merge_one;
  logic [8:0]                merge_two;

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (accumulate_done),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_pixel    <= accumulate_pixel;
    merge_sum      <= accumulator_total;
    merge_negative <= reciprocal_negative;
    merge_one      <= reciprocal_one;
    merge_two      <= reciprocal_two;
  end

  // --------------------------------------------------------------------------
  // Scale stage
  // --------------------------------------------------------------------------

  // The reciprocal is at most 2^16, so its top digit is never negative and
  // needs no tail.
  logic [2:0][1:0][SCALE_WIDTH-1:0] scaled;

  for (genvar row = 0; row < 3; row++) begin : g_scale
    logic [8:0][SCALE_WIDTH-1:0] rows;

    convert_booth_rows #(
      .MULTIPLICAND_WIDTH (ACC_WIDTH + 1),
      .DIGITS             (9),
      .WIDTH              (SCALE_WIDTH)
    ) u_rows (
      .multiplicand ({1'b0, merge_sum[row]}),
      .negative     (merge_negative),
      .one          (merge_one),
      .two          (merge_two),
      .rows         (rows)
    );

    filter_carry_save #(
      .ROWS  (9),
      .WIDTH (SCALE_WIDTH)
    ) u_reduce (
      .rows    (rows),
      .reduced (scaled[row])
    );
  end

  logic                             scale_clk;
  pixel_info_t                      scale_pixel;
  logic [2:0][1:0][SCALE_WIDTH-1:0] scale_rows;

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (merge_valid),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_pixel <= merge_pixel;
    scale_rows  <= scaled;
  end

  // --------------------------------------------------------------------------
  // Carry stage
  // --------------------------------------------------------------------------

  // The final add of the product is split at bit SPLIT over two stages.
  // Bits 11:0 only feed the carry, so the low half keeps bits SPLIT-1:12
  // and the carry out.
  localparam int SPLIT = 22;

  logic [2:0][SPLIT-1:12]               low_part;
  logic [2:0]                           low_carry;
  logic [2:0][1:0][SCALE_WIDTH-1:SPLIT] high_part;

  for (genvar row = 0; row < 3; row++) begin : g_carry
    logic [SPLIT:0] low_sum;

    assign low_sum             = {1'b0, scale_rows[row][0][SPLIT-1:0]} + {1'b0, scale_rows[row][1][SPLIT-1:0]};
    assign low_part[row]       = low_sum[SPLIT-1:12];
    assign low_carry[row]      = low_sum[SPLIT];
    assign high_part[row][0]   = scale_rows[row][0][SCALE_WIDTH-1:SPLIT];
    assign high_part[row][1]   = scale_rows[row][1][SCALE_WIDTH-1:SPLIT];
  end

  logic                                 carry_clk;
  pixel_info_t                          carry_pixel;
  logic [2:0][SPLIT-1:12]               carry_low;
  logic [2:0]                           carry_bit;
  logic [2:0][1:0][SCALE_WIDTH-1:SPLIT] carry_high;

  clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (scale_valid),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_pixel <= scale_pixel;
    carry_low   <= low_part;
    carry_bit   <= low_carry;
    carry_high  <= high_part;
  end

  // --------------------------------------------------------------------------
  // Normalize stage
  // --------------------------------------------------------------------------

  logic [2:0][30:0] scale_high;

  for (genvar row = 0; row < 3; row++) begin : g_normal
    logic [SCALE_WIDTH-1:SPLIT] high_sum;

    assign high_sum        = carry_high[row][0] + carry_high[row][1] + (SCALE_WIDTH-SPLIT)'(carry_bit[row]);
    assign scale_high[row] = {high_sum, carry_low[row]};
  end

  logic             normal_clk;
  pixel_info_t      normal_pixel;
  logic [2:0][30:0] normal_value;

  clock_gate u_normal_gate (
    .clk         (clk),
    .enable      (carry_valid),
    .test_enable (scan_en),
    .gated_clk   (normal_clk)
  );

  always_ff @(posedge normal_clk) begin
    normal_pixel <= carry_pixel;
    normal_value <= scale_high;
  end

  // --------------------------------------------------------------------------
  // Align stage
  // --------------------------------------------------------------------------

  // Values of 2^24 and above saturate to 1.0. The flag travels on and the
  // result stage substitutes the constant.
  logic [2:0][3:0]  shift;
  logic [2:0][10:0] mantissa;
  logic [2:0]       guard;
  logic [2:0]       sticky;
  logic [2:0]       saturated;

  for (genvar row = 0; row < 3; row++) begin : g_align
    assign saturated[row] = |normal_value[row][30:24];

    fp16_align u_align (
      .value    (normal_value[row][23:0]),
      .shift    (shift[row]),
      .mantissa (mantissa[row]),
      .guard    (guard[row]),
      .sticky   (sticky[row])
    );
  end

  logic             align_clk;
  pixel_info_t      align_pixel;
  logic [2:0]       align_saturated;
  logic [2:0][3:0]  align_shift;
  logic [2:0][10:0] align_mantissa;
  logic [2:0]       align_guard;
  logic [2:0]       align_sticky;

  clock_gate u_align_gate (
    .clk         (clk),
    .enable      (normal_valid),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_pixel     <= normal_pixel;
    align_saturated <= saturated;
    align_shift     <= shift;
    align_mantissa  <= mantissa;
    align_guard     <= guard;
    align_sticky    <= sticky;
  end

  // --------------------------------------------------------------------------
  // Result stage
  // --------------------------------------------------------------------------

  logic [2:0][15:0] half;

  for (genvar row = 0; row < 3; row++) begin : g_round
    logic [15:0] rounded;

    fp16_round u_round (
      .shift    (align_shift[row]),
      .mantissa (align_mantissa[row]),
      .guard    (align_guard[row]),
      .sticky   (align_sticky[row]),
      .half     (rounded)
    );

    assign half[row] = align_saturated[row] ? 16'h3C00 : rounded;
  end

  logic result_clk;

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
