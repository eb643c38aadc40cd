// ============================================================================
// footprint_pipe.sv
// Eight-stage footprint pipe for one pixel lane
// ============================================================================

module footprint_pipe
  import yuv_pkg::*;
#(
  parameter logic POSITION = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  config_t      active,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         in_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] in_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         in_both,
  input  logic         hold,
  output logic         out_valid,
  output pixel_t       out_pixel,
  output logic         busy
);

  localparam int STAGES = 8;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // log2 of a .8 value in .8 fixed; 0 gives -4096
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [12:0] log8(input logic [23:0] value);
    logic [4:0]  top;
    logic [31:0] window;
    top = 5'd0;
    for (int k = 0; k < 24; k++) begin
      if (value[k]) begin
        top = 5'(k);
      end
    end
    window = {value, 8'd0} >> top;
    if (value == 24'd0) begin
      return 13'h1000;
    end
    return {top - 5'd8, window[7:0]};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // --------------------------------------------------------------------------
  // Stage valid chain
  // --------------------------------------------------------------------------

  logic [STAGES:1] valid;
  logic [STAGES:1] load;
  logic [STAGES:1] stage_clk;

  assign load[1] = in_valid & !hold;

  for (genvar k = 2; k <= STAGES; k++) begin : g_load
    assign load[k] = valid[k-1] & !hold;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (!hold) begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  for (genvar k = 1; k <= STAGES; k++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  assign out_valid = valid[STAGES];
  assign busy      = |valid;

  // --------------------------------------------------------------------------
  // Stage 1: Jacobian magnitudes
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [23:0]      amax;
    logic [23:0]      amin;
    logic [23:0]      bmax;
    logic [23:0]      bmin;
    logic [31:0]      u;
    logic [31:0]      v;
    logic [3:0][31:0] jacobian;
    logic [3:0]       lw;
    logic [3:0]       lh;
    logic [3:0]       last_level;
    logic             depth10;
    logic [2:0]       descriptor;
    logic             two_levels;
    logic [14:0]      tag;
    logic             both;
  } stage1_t;

  stage1_t          s1;
  descriptor_t      desc;
  logic [3:0][31:0] jacobian;
  logic [3:0][3:0]  jacobian_scale;
  logic [3:0][23:0] jacobian_mag;
  logic [3:0][32:0] jacobian_key;
  logic             a_first;
  logic             b_first;

  assign desc     = active.descriptor[in_data[194:192]];
  assign jacobian = in_data[191:64];

  // dudx and dudy scale by the width, dvdx and dvdy by the height
  assign jacobian_scale[0] = desc.lw;
  assign jacobian_scale[1] = desc.lh;
  assign jacobian_scale[2] = desc.lw;
  assign jacobian_scale[3] = desc.lh;

  for (genvar k = 0; k < 4; k++) begin : g_jacobian
    logic unused_sign;
    logic nonzero;

    fp32_to_fixed u_fixed (
      .value     (jacobian[k]),
      .offset    ($signed({6'd0, jacobian_scale[k]}) - 10'sd142),
      .magnitude (jacobian_mag[k]),
      .negative  (unused_sign)
    );

    // The conversion is monotonic in this key, so the larger key picks the
    // larger magnitude without waiting for the shifters.
    assign nonzero = (jacobian[k][30:23] != 8'd0) & !((jacobian[k][30:23] == 8'hFF) & (jacobian[k][22:0] != 23'd0));
    assign jacobian_key[k] = {nonzero, {1'b0, jacobian[k][30:23]} + {5'd0, jacobian_scale[k]}, jacobian[k][22:0]};
  end

  assign a_first = jacobian_key[0] >= jacobian_key[1];
  assign b_first = jacobian_key[2] >= jacobian_key[3];

  always_ff @(posedge stage_clk[1]) begin
    s1.amax       <= a_first ? jacobian_mag[0] : jacobian_mag[1];
    s1.amin       <= a_first ? jacobian_mag[1] : jacobian_mag[0];
    s1.bmax       <= b_first ? jacobian_mag[2] : jacobian_mag[3];
    s1.bmin       <= b_first ? jacobian_mag[3] : jacobian_mag[2];
    s1.u          <= in_data[31:0];
    s1.v          <= in_data[63:32];
    s1.jacobian   <= jacobian;
    s1.lw         <= desc.lw;
    s1.lh         <= desc.lh;
    s1.last_level <= desc.last_level;
    s1.depth10    <= desc.depth10;
    s1.descriptor <= in_data[194:192];
    s1.two_levels <= in_data[195];
    s1.tag        <= in_data[211:197];
    s1.both       <= in_both;
  end

  // --------------------------------------------------------------------------
  // Stage 2: axis lengths and logarithms
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0][12:0] lmaj;
    logic [1:0][11:0] lmin;
    logic [1:0]       major_a;
    logic [31:0]      u;
    logic [31:0]      v;
    logic [3:0][31:0] jacobian;
    logic [3:0]       lw;
    logic [3:0]       lh;
    logic [3:0]       last_level;
    logic             depth10;
    logic [2:0]       descriptor;
    logic             two_levels;
    logic [14:0]      tag;
    logic             both;
  } stage2_t;

  stage2_t          s2;
  logic [1:0][23:0] length_a;
  logic [1:0][23:0] length_b;
  logic [1:0][12:0] log_a;
  logic [1:0][12:0] log_b;
  logic [1:0]       major_a;
  logic [1:0][12:0] log_minor;

  // Luma octagon, then chroma on the magnitudes halved
  assign length_a[0] = s1.amax + (s1.amin >> 2) + (s1.amin >> 3);
  assign length_b[0] = s1.bmax + (s1.bmin >> 2) + (s1.bmin >> 3);
  assign length_a[1] = (s1.amax >> 1) + (s1.amin >> 3) + (s1.amin >> 4);
  assign length_b[1] = (s1.bmax >> 1) + (s1.bmin >> 3) + (s1.bmin >> 4);

  for (genvar plane = 0; plane < 2; plane++) begin : g_axis
    assign major_a[plane]   = length_a[plane] >= length_b[plane];
    assign log_a[plane]     = log8(length_a[plane]);
    assign log_b[plane]     = log8(length_b[plane]);
    assign log_minor[plane] = major_a[plane] ? log_b[plane] : log_a[plane];
  end

  always_ff @(posedge stage_clk[2]) begin
    for (int plane = 0; plane < 2; plane++) begin
      s2.lmaj[plane] <= major_a[plane] ? log_a[plane] : log_b[plane];
      s2.lmin[plane] <= log_minor[plane][12] ? 12'd0 : log_minor[plane][11:0];
    end
    s2.major_a    <= major_a;
    s2.u          <= s1.u;
    s2.v          <= s1.v;
    s2.jacobian   <= s1.jacobian;
    s2.lw         <= s1.lw;
    s2.lh         <= s1.lh;
    s2.last_level <= s1.last_level;
    s2.depth10    <= s1.depth10;
    s2.descriptor <= s1.descriptor;
    s2.two_levels <= s1.two_levels;
    s2.tag        <= s1.tag;
    s2.both       <= s1.both;
  end

  // --------------------------------------------------------------------------
  // Stage 3: probe counts and biased LOD candidates
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [4:0]       luma_count;
    logic [13:0]      luma_lod;
    logic [4:0]       chroma_count_free;
    logic [13:0]      chroma_difference;
    logic [13:0]      chroma_lod_minor;
    logic [13:0]      chroma_lod_major;
    logic [1:0]       major_a;
    logic [31:0]      u;
    logic [31:0]      v;
    logic [3:0][31:0] jacobian;
    logic [3:0]       lw;
    logic [3:0]       lh;
    logic [3:0]       last_level;
    logic             depth10;
    logic [2:0]       descriptor;
    logic             two_levels;
    logic [14:0]      tag;
    logic             both;
  } stage3_t;

  stage3_t          s3;
  logic [4:0]       limit;
  logic [13:0]      limit_log;
  logic [13:0]      bias;
  logic [1:0][13:0] lmaj_wide;
  logic [1:0][13:0] difference;
  logic [1:0][4:0]  count_free;
  logic             luma_capped;
  logic [13:0]      luma_lod_base;

  always_comb begin
    if (active.aniso_limit <= 5'd1) begin
      limit = 5'd1;
    end else if (active.aniso_limit >= 5'd16) begin
      limit = 5'd16;
    end else begin
      limit = active.aniso_limit;
    end
  end

  assign limit_log = {3'd0, log2n(limit)};
  assign bias      = {{2{active.lod_bias[7]}}, active.lod_bias, 4'd0};

  for (genvar plane = 0; plane < 2; plane++) begin : g_count
    assign lmaj_wide[plane]  = {s2.lmaj[plane][12], s2.lmaj[plane]};
    assign difference[plane] = lmaj_wide[plane] - {2'd0, s2.lmin[plane]};

    always_comb begin
      count_free[plane] = 5'd16;
      for (int n = 16; n >= 1; n--) begin
        if ($signed(difference[plane]) <= $signed({3'd0, log2n(5'(n))})) begin
          count_free[plane] = 5'(n);
        end
      end
    end
  end

  // A count held down by its cap always leaves lmaj - LOG2N[N] above lmin,
  // and a free count never does, so the LOD base needs no max().
  assign luma_capped   = $signed(difference[0]) > $signed(limit_log);
  assign luma_lod_base = luma_capped ? lmaj_wide[0] - limit_log : {2'd0, s2.lmin[0]};

  // The chroma cap is the luma count, known only at the end of this stage,
  // so both chroma LOD candidates are carried to stage 4.
  always_ff @(posedge stage_clk[3]) begin
    s3.luma_count        <= luma_capped ? limit : count_free[0];
    s3.luma_lod          <= luma_lod_base + bias;
    s3.chroma_count_free <= count_free[1];
    s3.chroma_difference <= difference[1];
    s3.chroma_lod_minor  <= {2'd0, s2.lmin[1]} + bias;
    s3.chroma_lod_major  <= lmaj_wide[1] + bias;
    s3.major_a           <= s2.major_a;
    s3.u                 <= s2.u;
    s3.v                 <= s2.v;
    s3.jacobian          <= s2.jacobian;
    s3.lw                <= s2.lw;
    s3.lh                <= s2.lh;
    s3.last_level        <= s2.last_level;
    s3.depth10           <= s2.depth10;
    s3.descriptor        <= s2.descriptor;
    s3.two_levels        <= s2.two_levels;
    s3.tag               <= s2.tag;
    s3.both              <= s2.both;
  end

  // --------------------------------------------------------------------------
  // Stage 4: chroma cap, LOD clamps and levels
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0][4:0]  count;
    logic [1:0][3:0]  level;
    logic [1:0][3:0]  level2;
    logic [7:0]       level_frac;
    logic [1:0]       major_a;
    logic [31:0]      u;
    logic [31:0]      v;
    logic [3:0][31:0] jacobian;
    logic [3:0]       lw;
    logic [3:0]       lh;
    logic             depth10;
    logic [2:0]       descriptor;
    logic             two_levels;
    logic [14:0]      tag;
    logic             both;
  } stage4_t;

  stage4_t          s4;
  logic [13:0]      lod_low;
  logic [13:0]      lod_high;
  logic [13:0]      last_lod;
  logic [13:0]      lod_ceiling;
  logic             low_below_ceiling;
  logic [13:0]      cap_log;
  logic             chroma_capped;
  logic [4:0]       chroma_count;
  logic [1:0][13:0] lod_candidate;
  logic [1:0]       above_low;
  logic [1:0]       below_ceiling;
  logic [1:0][11:0] lod;
  logic [1:0][3:0]  level;
  logic [1:0][3:0]  level2;

  // min(max(x, lo), hi) followed by min(max(x, 0), last * 256) reduces to
  // min(max(x, lo), min(hi, last * 256)) because lo is never negative.
  assign lod_low           = {2'd0, active.lod_min, 4'd0};
  assign lod_high          = {2'd0, active.lod_max, 4'd0};
  assign last_lod          = {2'd0, s3.last_level, 8'd0};
  assign lod_ceiling       = (lod_high < last_lod) ? lod_high : last_lod;
  assign low_below_ceiling = lod_low < lod_ceiling;

  // Chroma count capped at the luma count, which is never above the limit
  assign cap_log       = {3'd0, log2n(s3.luma_count)};
  assign chroma_capped = $signed(s3.chroma_difference) > $signed(cap_log);
  assign chroma_count  = chroma_capped ? s3.luma_count : s3.chroma_count_free;

  assign lod_candidate[0] = s3.luma_lod;
  assign lod_candidate[1] = chroma_capped ? s3.chroma_lod_major - cap_log : s3.chroma_lod_minor;

  // Chroma bound compares are made on both candidates before the cap is known
  logic [14:0] major_low_margin;
  // verilator lint_off UNUSEDSIGNAL
  logic [14:0] major_ceiling_margin;
  // verilator lint_on UNUSEDSIGNAL

  assign major_low_margin     = {s3.chroma_lod_major[13], s3.chroma_lod_major} - {1'b0, cap_log} - {1'b0, lod_low};
  assign major_ceiling_margin = {s3.chroma_lod_major[13], s3.chroma_lod_major} - {1'b0, cap_log} - {1'b0, lod_ceiling};

  assign above_low[0]     = $signed(s3.luma_lod) > $signed(lod_low);
  assign below_ceiling[0] = $signed(s3.luma_lod) < $signed(lod_ceiling);

  always_comb begin
    if (chroma_capped) begin
      above_low[1]     = !major_low_margin[14] & (major_low_margin != 15'd0);
      below_ceiling[1] = major_ceiling_margin[14];
    end else begin
      above_low[1]     = $signed(s3.chroma_lod_minor) > $signed(lod_low);
      below_ceiling[1] = $signed(s3.chroma_lod_minor) < $signed(lod_ceiling);
    end
  end

  for (genvar plane = 0; plane < 2; plane++) begin : g_level
    always_comb begin
      if (!above_low[plane]) begin
        lod[plane] = low_below_ceiling ? lod_low[11:0] : lod_ceiling[11:0];
      end else if (below_ceiling[plane]) begin
        lod[plane] = lod_candidate[plane][11:0];
      end else begin
        lod[plane] = lod_ceiling[11:0];
      end
    end

    // Rounding never passes last_level because lod is already clamped to it
    always_comb begin
      if (s3.two_levels) begin
        level[plane]  = lod[plane][11:8];
        level2[plane] = (lod[plane][11:8] == s3.last_level) ? s3.last_level : lod[plane][11:8] + 4'd1;
      end else begin
        level[plane]  = lod[plane][11:8] + {3'd0, lod[plane][7]};
        level2[plane] = lod[plane][11:8] + {3'd0, lod[plane][7]};
      end
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    s4.count[0]   <= s3.luma_count;
    s4.count[1]   <= chroma_count;
    s4.level      <= level;
    s4.level2     <= level2;
    s4.level_frac <= s3.two_levels ? lod[0][7:0] : 8'd0;
    s4.major_a    <= s3.major_a;
    s4.u          <= s3.u;
    s4.v          <= s3.v;
    s4.jacobian   <= s3.jacobian;
    s4.lw         <= s3.lw;
    s4.lh         <= s3.lh;
    s4.depth10    <= s3.depth10;
    s4.descriptor <= s3.descriptor;
    s4.two_levels <= s3.two_levels;
    s4.tag        <= s3.tag;
    s4.both       <= s3.both;
  end

  // --------------------------------------------------------------------------
  // Stage 5: major vector in texels at the first level
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0][1:0][23:0] delta_mag;
    logic [1:0][1:0]       delta_negative;
    logic [1:0][11:0]      recip;
    logic [1:0][4:0]       count;
    logic [1:0][3:0]       level;
    logic [1:0][3:0]       level2;
    logic [7:0]            level_frac;
    logic [31:0]           u;
    logic [31:0]           v;
    logic [3:0]            lw;
    logic [3:0]            lh;
    logic                  depth10;
    logic [2:0]            descriptor;
    logic                  two_levels;
    logic [14:0]           tag;
    logic                  both;
  } stage5_t;

  stage5_t               s5;
  logic [1:0][1:0][9:0]  s4_offset;
  logic [1:0][1:0][31:0] major_vector;
  logic [1:0][1:0][23:0] delta_mag;
  logic [1:0][1:0]       delta_negative;

  // Offset is plane size - level + 10 - 150; chroma planes are one size down
  for (genvar plane = 0; plane < 2; plane++) begin : g_major
    assign s4_offset[plane][0] = $signed({6'd0, s4.lw}) - $signed({6'd0, s4.level[plane]}) - 10'sd140 - 10'(plane);
    assign s4_offset[plane][1] = $signed({6'd0, s4.lh}) - $signed({6'd0, s4.level[plane]}) - 10'sd140 - 10'(plane);
    assign major_vector[plane] = s4.major_a[plane] ? s4.jacobian[1:0] : s4.jacobian[3:2];

    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      fp32_to_fixed u_fixed (
        .value     (major_vector[plane][axis]),
        .offset    (s4_offset[plane][axis]),
        .magnitude (delta_mag[plane][axis]),
        .negative  (delta_negative[plane][axis])
      );
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    s5.delta_mag      <= delta_mag;
    s5.delta_negative <= delta_negative;
    for (int plane = 0; plane < 2; plane++) begin
      s5.recip[plane] <= half_step_recip(s4.count[plane]);
    end
    s5.count      <= s4.count;
    s5.level      <= s4.level;
    s5.level2     <= s4.level2;
    s5.level_frac <= s4.level_frac;
    s5.u          <= s4.u;
    s5.v          <= s4.v;
    s5.lw         <= s4.lw;
    s5.lh         <= s4.lh;
    s5.depth10    <= s4.depth10;
    s5.descriptor <= s4.descriptor;
    s5.two_levels <= s4.two_levels;
    s5.tag        <= s4.tag;
    s5.both       <= s4.both;
  end

  // --------------------------------------------------------------------------
  // Stage 6: half-step products, first half
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0][1:0][22:0] product_high;
    logic [1:0][1:0][12:0] product_low;
    logic [1:0][1:0]       delta_negative;
    logic [1:0][4:0]       count;
    logic [1:0][3:0]       level;
    logic [1:0][3:0]       level2;
    logic [7:0]            level_frac;
    logic [31:0]           u;
    logic [31:0]           v;
    logic [3:0]            lw;
    logic [3:0]            lh;
    logic                  depth10;
    logic [2:0]            descriptor;
    logic                  two_levels;
    logic [14:0]           tag;
    logic                  both;
  } stage6_t;

  stage6_t               s6;
  logic [1:0][1:0][22:0] product_high;
  logic [1:0][1:0][24:0] product_low;

  // The product is split at bit 12 of the magnitude so that each half fits
  // in one stage. A negative value needs floor((|d| * R - 1) / 4096), so
  // the 1 is taken off the low half here and only its bits 24:12 are kept.
  for (genvar plane = 0; plane < 2; plane++) begin : g_product
    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      logic [23:0] low_half;

      assign product_high[plane][axis] = s5.delta_mag[plane][axis][22:12] * s5.recip[plane];
      assign low_half                  = s5.delta_mag[plane][axis][11:0] * s5.recip[plane];
      assign product_low[plane][axis]  = {1'b0, low_half} - {24'd0, s5.delta_negative[plane][axis]};
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    for (int plane = 0; plane < 2; plane++) begin
      for (int axis = 0; axis < 2; axis++) begin
        s6.product_high[plane][axis] <= product_high[plane][axis];
        s6.product_low[plane][axis]  <= product_low[plane][axis][24:12];
      end
    end
    s6.delta_negative <= s5.delta_negative;
    s6.count          <= s5.count;
    s6.level          <= s5.level;
    s6.level2         <= s5.level2;
    s6.level_frac     <= s5.level_frac;
    s6.u              <= s5.u;
    s6.v              <= s5.v;
    s6.lw             <= s5.lw;
    s6.lh             <= s5.lh;
    s6.depth10        <= s5.depth10;
    s6.descriptor     <= s5.descriptor;
    s6.two_levels     <= s5.two_levels;
    s6.tag            <= s5.tag;
    s6.both           <= s5.both;
  end

  // --------------------------------------------------------------------------
  // Stage 7: half step and centre position
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0][1:0][23:0] delta;
    logic [1:0][1:0][23:0] centre_mag;
    logic [1:0][1:0]       centre_negative;
    logic [1:0][4:0]       count;
    logic [1:0][3:0]       level;
    logic [1:0][3:0]       level2;
    logic [7:0]            level_frac;
    logic                  depth10;
    logic [2:0]            descriptor;
    logic                  two_levels;
    logic [14:0]           tag;
    logic                  both;
  } stage7_t;

  stage7_t               s7;
  logic [1:0][1:0][9:0]  s6_offset;
  logic [1:0][1:0][23:0] delta;
  logic [1:0][1:0][23:0] centre_mag;
  logic [1:0][1:0]       centre_negative;

  for (genvar plane = 0; plane < 2; plane++) begin : g_centre
    assign s6_offset[plane][0] = $signed({6'd0, s6.lw}) - $signed({6'd0, s6.level[plane]}) - 10'sd140 - 10'(plane);
    assign s6_offset[plane][1] = $signed({6'd0, s6.lh}) - $signed({6'd0, s6.level[plane]}) - 10'sd140 - 10'(plane);

    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      logic [23:0] quotient;

      assign quotient            = {1'b0, s6.product_high[plane][axis]} + {{11{s6.product_low[plane][axis][12]}}, s6.product_low[plane][axis]};
      assign delta[plane][axis]  = quotient ^ {24{s6.delta_negative[plane][axis]}};

      fp32_to_fixed u_fixed (
        .value     (axis == 0 ? s6.u : s6.v),
        .offset    (s6_offset[plane][axis]),
        .magnitude (centre_mag[plane][axis]),
        .negative  (centre_negative[plane][axis])
      );
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    s7.delta           <= delta;
    s7.centre_mag      <= centre_mag;
    s7.centre_negative <= centre_negative;
    s7.count           <= s6.count;
    s7.level           <= s6.level;
    s7.level2          <= s6.level2;
    s7.level_frac      <= s6.level_frac;
    s7.depth10         <= s6.depth10;
    s7.descriptor      <= s6.descriptor;
    s7.two_levels      <= s6.two_levels;
    s7.tag             <= s6.tag;
    s7.both            <= s6.both;
  end

  // --------------------------------------------------------------------------
  // Stage 8: first probe position and step
  // --------------------------------------------------------------------------

  plane_t [1:0]          plane_out;
  logic [1:0][1:0][23:0] start;

  for (genvar plane = 0; plane < 2; plane++) begin : g_start
    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      logic [23:0] centre;
      logic [3:0]  steps_back;

      assign centre              = (s7.centre_mag[plane][axis] ^ {24{s7.centre_negative[plane][axis]}}) + {23'd0, s7.centre_negative[plane][axis]};
      assign steps_back          = 4'(s7.count[plane] - 5'd1);
      assign start[plane][axis]  = centre - 24'(s7.delta[plane][axis] * steps_back);
    end

    assign plane_out[plane].start_s = start[plane][0];
    assign plane_out[plane].start_t = start[plane][1];
    assign plane_out[plane].step_s  = {s7.delta[plane][0][22:0], 1'b0};
    assign plane_out[plane].step_t  = {s7.delta[plane][1][22:0], 1'b0};
    assign plane_out[plane].count   = s7.count[plane];
    assign plane_out[plane].level   = s7.level[plane];
    assign plane_out[plane].level2  = s7.level2[plane];
  end

  always_ff @(posedge stage_clk[8]) begin
    out_pixel.luma       <= plane_out[0];
    out_pixel.chroma     <= plane_out[1];
    out_pixel.two_levels <= s7.two_levels;
    out_pixel.level_frac <= s7.level_frac;
    out_pixel.depth10    <= s7.depth10;
    out_pixel.descriptor <= s7.descriptor;
    out_pixel.tag        <= s7.tag;
    out_pixel.position   <= POSITION;
    out_pixel.both       <= s7.both;
  end

endmodule
