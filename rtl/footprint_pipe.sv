// ============================================================================
// footprint_pipe.sv
// Twelve-stage footprint pipe for one pixel lane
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

  localparam int STAGES = 12;

  // --------------------------------------------------------------------------
  // Functions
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

  // Smallest n in 1..16 with difference <= LOG2N[n], or 16. The compares
  // form a thermometer code whose single edge is encoded directly, to keep
  // a sixteen-step priority chain out of the stage.
  function automatic logic [4:0] free_count(input logic [13:0] difference);
    logic [16:0] above;
    logic [4:0]  count;
    above[0]  = 1'b1;
    above[16] = 1'b0;
    for (int n = 1; n < 16; n++) begin
      above[n] = $signed(difference) > $signed({3'd0, log2n(5'(n))});
    end
    count = 5'd0;
    for (int n = 1; n <= 16; n++) begin
      if (above[n-1] & !above[n]) begin
        count = count | 5'(n);
      end
    end
    return count;
  endfunction

  // Second half of fp32_to_fixed: the decoded shift applied
  function automatic logic [23:0] significand_shift(input logic [22:0] mantissa, input logic [4:0] right,
                                                    input logic zero, input logic saturate);
    if (zero) begin
      return 24'd0;
    end
    if (saturate) begin
      return 24'h7FFFFF;
    end
    return {1'b1, mantissa} >> right;
  endfunction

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
  // Configuration copies
  // --------------------------------------------------------------------------

  // The LOD settings are decoded from the active registers into local flops
  // every cycle, so the table and clamp logic stays out of stages 5 to 7.
  // The active set only changes with the block empty, several cycles
  // before a pixel reaches stage 5.
  logic [4:0]  limit;
  logic [13:0] limit_log;
  logic [13:0] bias;
  logic [13:0] lod_low;
  logic [13:0] lod_high;
  logic [4:0]  limit_next;

  always_comb begin
    if (active.aniso_limit <= 5'd1) begin
      limit_next = 5'd1;
    end else if (active.aniso_limit >= 5'd16) begin
      limit_next = 5'd16;
    end else begin
      limit_next = active.aniso_limit;
    end
  end

  always_ff @(posedge clk) begin
    limit     <= limit_next;
    limit_log <= {3'd0, log2n(limit_next)};
    bias      <= {{2{active.lod_bias[7]}}, active.lod_bias, 4'd0};
    lod_low   <= {2'd0, active.lod_min, 4'd0};
    lod_high  <= {2'd0, active.lod_max, 4'd0};
  end

  // --------------------------------------------------------------------------
  // Carried fields
  // --------------------------------------------------------------------------

  // Pixel fields to the output
  typedef struct packed {
    logic        two_levels;
    logic        depth10;
    logic [2:0]  descriptor;
    logic [14:0] tag;
    logic        both;
  } info_t;

  // Request fields to the position stages
  typedef struct packed {
    logic [31:0]      u;
    logic [31:0]      v;
    logic [3:0][31:0] jacobian;
    logic [3:0]       lw;
    logic [3:0]       lh;
    logic [3:0]       last_level;
  } source_t;

  // --------------------------------------------------------------------------
  // Stage 1: descriptor and Jacobian exponents
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic            a_first;
    logic            b_first;
    logic [3:0][4:0] right;
    logic [3:0]      zero;
    logic [3:0]      saturate;
    source_t         source;
    info_t           info;
  } stage1_t;

  stage1_t           s1;
  descriptor_t [7:0] descriptors;
  descriptor_t       desc;
  logic [3:0][31:0]  jacobian;
  logic [3:0][3:0]   jacobian_scale;
  logic [3:0][32:0]  jacobian_key;
  logic [3:0][4:0]   jacobian_right;
  logic [3:0]        jacobian_zero;
  logic [3:0]        jacobian_saturate;
  source_t           source;
  info_t             info;

  assign descriptors = active.descriptor;
  assign desc        = descriptors[in_data[194:192]];
  assign jacobian    = in_data[191:64];

  // dudx and dudy scale by the width, dvdx and dvdy by the height
  assign jacobian_scale[0] = desc.lw;
  assign jacobian_scale[1] = desc.lh;
  assign jacobian_scale[2] = desc.lw;
  assign jacobian_scale[3] = desc.lh;

  for (genvar k = 0; k < 4; k++) begin : g_jacobian
    logic       nonzero;
    logic [8:0] key_exponent;

    fp32_to_fixed #(
      .LIMIT (142)
    ) u_fixed (
      .value    (jacobian[k][30:0]),
      .scale    (jacobian_scale[k]),
      .level    (4'd0),
      .right    (jacobian_right[k]),
      .zero     (jacobian_zero[k]),
      .saturate (jacobian_saturate[k])
    );

    // The conversion is monotonic in this key, so the larger key picks the
    // larger magnitude without waiting for the shifters.
    assign nonzero         = (jacobian[k][30:23] != 8'd0) & !((jacobian[k][30:23] == 8'hFF) & (jacobian[k][22:0] != 23'd0));
    assign key_exponent    = {1'b0, jacobian[k][30:23]} + {5'd0, jacobian_scale[k]};
    assign jacobian_key[k] = {nonzero, key_exponent, jacobian[k][22:0]};
  end

  assign source.u          = in_data[31:0];
  assign source.v          = in_data[63:32];
  assign source.jacobian   = jacobian;
  assign source.lw         = desc.lw;
  assign source.lh         = desc.lh;
  assign source.last_level = desc.last_level;

  assign info.two_levels = in_data[195];
  assign info.depth10    = desc.depth10;
  assign info.descriptor = in_data[194:192];
  assign info.tag        = in_data[211:197];
  assign info.both       = in_both;

  always_ff @(posedge stage_clk[1]) begin
    s1.a_first  <= jacobian_key[0] >= jacobian_key[1];
    s1.b_first  <= jacobian_key[2] >= jacobian_key[3];
    s1.right    <= jacobian_right;
    s1.zero     <= jacobian_zero;
    s1.saturate <= jacobian_saturate;
    s1.source   <= source;
    s1.info     <= info;
  end

  // --------------------------------------------------------------------------
  // Stage 2: Jacobian magnitudes
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [23:0] amax;
    logic [23:0] amin;
    logic [23:0] bmax;
    logic [23:0] bmin;
    source_t     source;
    info_t       info;
  } stage2_t;

  stage2_t          s2;
  logic [3:0][23:0] jacobian_mag;

  for (genvar k = 0; k < 4; k++) begin : g_magnitude
    assign jacobian_mag[k] = significand_shift(s1.source.jacobian[k][22:0], s1.right[k], s1.zero[k], s1.saturate[k]);
  end

  always_ff @(posedge stage_clk[2]) begin
    s2.amax   <= s1.a_first ? jacobian_mag[0] : jacobian_mag[1];
    s2.amin   <= s1.a_first ? jacobian_mag[1] : jacobian_mag[0];
    s2.bmax   <= s1.b_first ? jacobian_mag[2] : jacobian_mag[3];
    s2.bmin   <= s1.b_first ? jacobian_mag[3] : jacobian_mag[2];
    s2.source <= s1.source;
    s2.info   <= s1.info;
  end

  // --------------------------------------------------------------------------
  // Stage 3: axis lengths
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0][23:0] length_a;
    logic [1:0][23:0] length_b;
    source_t          source;
    info_t            info;
  } stage3_t;

  stage3_t          s3;
  logic [1:0][23:0] length_a;
  logic [1:0][23:0] length_b;

  // Luma octagon, then chroma on the magnitudes halved
  assign length_a[0] = s2.amax + (s2.amin >> 2) + (s2.amin >> 3);
  assign length_b[0] = s2.bmax + (s2.bmin >> 2) + (s2.bmin >> 3);
  assign length_a[1] = (s2.amax >> 1) + (s2.amin >> 3) + (s2.amin >> 4);
  assign length_b[1] = (s2.bmax >> 1) + (s2.bmin >> 3) + (s2.bmin >> 4);

  always_ff @(posedge stage_clk[3]) begin
    s3.length_a <= length_a;
    s3.length_b <= length_b;
    s3.source   <= s2.source;
    s3.info     <= s2.info;
  end

  // --------------------------------------------------------------------------
  // Stage 4: major axis and logarithms
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0][12:0] lmaj;
    logic [1:0][11:0] lmin;
    logic [1:0]       major_a;
    source_t          source;
    info_t            info;
  } stage4_t;

  stage4_t          s4;
  logic [1:0]       major_a;
  logic [1:0][12:0] lmaj;
  logic [1:0][11:0] lmin;

  for (genvar plane = 0; plane < 2; plane++) begin : g_axis
    logic [12:0] log_a;
    logic [12:0] log_b;
    logic [12:0] log_minor;

    assign major_a[plane] = s3.length_a[plane] >= s3.length_b[plane];
    assign log_a          = log8(s3.length_a[plane]);
    assign log_b          = log8(s3.length_b[plane]);
    assign log_minor      = major_a[plane] ? log_b : log_a;
    assign lmaj[plane]    = major_a[plane] ? log_a : log_b;
    assign lmin[plane]    = log_minor[12] ? 12'd0 : log_minor[11:0];
  end

  always_ff @(posedge stage_clk[4]) begin
    s4.lmaj    <= lmaj;
    s4.lmin    <= lmin;
    s4.major_a <= major_a;
    s4.source  <= s3.source;
    s4.info    <= s3.info;
  end

  // --------------------------------------------------------------------------
  // Stage 5: probe counts and luma LOD
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [4:0]  luma_count;
    logic [13:0] luma_lod;
    logic [4:0]  chroma_count_free;
    logic [13:0] chroma_difference;
    logic [13:0] chroma_lod_minor;
    logic [13:0] chroma_lod_major;
    logic [1:0]  major_a;
    source_t     source;
    info_t       info;
  } stage5_t;

  stage5_t          s5;
  logic [1:0][13:0] lmaj_wide;
  logic [1:0][13:0] difference;
  logic [1:0][4:0]  count_free;
  logic             luma_capped;
  logic [4:0]       luma_count;
  logic [13:0]      luma_lod_capped;
  logic [13:0]      luma_lod_free;
  logic [10:0]      cap_log;

  for (genvar plane = 0; plane < 2; plane++) begin : g_count
    assign lmaj_wide[plane]  = {s4.lmaj[plane][12], s4.lmaj[plane]};
    assign difference[plane] = lmaj_wide[plane] - {2'd0, s4.lmin[plane]};

    assign count_free[plane] = free_count(difference[plane]);
  end

  // A count held down by its cap always leaves lmaj - LOG2N[N] above lmin,
  // and a free count never does, so the LOD base needs no max(). Both
  // biased bases are formed while the cap compare settles.
  assign luma_capped     = $signed(difference[0]) > $signed(limit_log);
  assign luma_lod_capped = lmaj_wide[0] - limit_log + bias;
  assign luma_lod_free   = {2'd0, s4.lmin[0]} + bias;
  assign luma_count      = luma_capped ? limit : count_free[0];

  // The log of the luma count for the chroma cap in stage 6 is looked up here
  // and held beside the count. Synthesis moves the table ahead of this
  // register in any case, and the register check against the RTL needs the
  // same flops in both.
  always_ff @(posedge stage_clk[5]) begin
    s5.luma_count        <= luma_count;
    s5.luma_lod          <= luma_capped ? luma_lod_capped : luma_lod_free;
    s5.chroma_count_free <= count_free[1];
    s5.chroma_difference <= difference[1];
    s5.chroma_lod_minor  <= {2'd0, s4.lmin[1]} + bias;
    s5.chroma_lod_major  <= lmaj_wide[1] + bias;
    s5.major_a           <= s4.major_a;
    s5.source            <= s4.source;
    s5.info              <= s4.info;
    cap_log              <= log2n(luma_count);
  end

  // --------------------------------------------------------------------------
  // Stage 6: chroma cap and LOD bounds
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0][4:0]  count;
    logic [1:0][13:0] lod;
    logic [11:0]      lod_ceiling;
    logic [11:0]      lod_floor;
    logic [1:0]       major_a;
    source_t          source;
    info_t            info;
  } stage6_t;

  stage6_t     s6;
  logic        chroma_capped;
  logic [13:0] last_lod;
  logic [13:0] lod_ceiling;
  logic [11:0] lod_floor;

  // Chroma count capped at the luma count, which is never above the limit
  assign chroma_capped = $signed(s5.chroma_difference) > $signed({3'd0, cap_log});

  // min(max(x, lo), hi) followed by min(max(x, 0), last * 256) reduces to
  // min(max(x, lo), min(hi, last * 256)) because lo is never negative. The
  // floor is the result for any x at or below lo.
  assign last_lod    = {2'd0, s5.source.last_level, 8'd0};
  assign lod_ceiling = (lod_high < last_lod) ? lod_high : last_lod;
  assign lod_floor   = (lod_low < lod_ceiling) ? lod_low[11:0] : lod_ceiling[11:0];

  always_ff @(posedge stage_clk[6]) begin
    s6.count[0]    <= s5.luma_count;
    s6.count[1]    <= chroma_capped ? s5.luma_count : s5.chroma_count_free;
    s6.lod[0]      <= s5.luma_lod;
    s6.lod[1]      <= chroma_capped ? s5.chroma_lod_major - {3'd0, cap_log} : s5.chroma_lod_minor;
    s6.lod_ceiling <= lod_ceiling[11:0];
    s6.lod_floor   <= lod_floor;
    s6.major_a     <= s5.major_a;
    s6.source      <= s5.source;
    s6.info        <= s5.info;
  end

  // --------------------------------------------------------------------------
  // Stage 7: LOD clamps and levels
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0][4:0] count;
    logic [1:0][3:0] level;
    logic [1:0][3:0] level2;
    logic [7:0]      level_frac;
    logic [1:0]      major_a;
    source_t         source;
    info_t           info;
  } stage7_t;

  stage7_t          s7;
  logic [1:0][11:0] lod;
  logic [1:0][3:0]  level;
  logic [1:0][3:0]  level2;

  for (genvar plane = 0; plane < 2; plane++) begin : g_level
    logic above_low;
    logic below_ceiling;

    assign above_low     = $signed(s6.lod[plane]) > $signed(lod_low);
    assign below_ceiling = $signed(s6.lod[plane]) < $signed({2'd0, s6.lod_ceiling});

    always_comb begin
      if (!above_low) begin
        lod[plane] = s6.lod_floor;
      end else if (below_ceiling) begin
        lod[plane] = s6.lod[plane][11:0];
      end else begin
        lod[plane] = s6.lod_ceiling;
      end
    end

    // Rounding never passes last_level because lod is already clamped to it
    always_comb begin
      if (s6.info.two_levels) begin
        level[plane]  = lod[plane][11:8];
        level2[plane] = (lod[plane][11:8] == s6.source.last_level) ? s6.source.last_level : lod[plane][11:8] + 4'd1;
      end else begin
        level[plane]  = lod[plane][11:8] + {3'd0, lod[plane][7]};
        level2[plane] = lod[plane][11:8] + {3'd0, lod[plane][7]};
      end
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    s7.count      <= s6.count;
    s7.level      <= level;
    s7.level2     <= level2;
    s7.level_frac <= s6.info.two_levels ? lod[0][7:0] : 8'd0;
    s7.major_a    <= s6.major_a;
    s7.source     <= s6.source;
    s7.info       <= s6.info;
  end

  // --------------------------------------------------------------------------
  // Stage 8: major vector and centre exponents at the first level
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0][1:0][22:0] delta_mantissa;
    logic [1:0][1:0]       delta_negative;
    logic [1:0][1:0][4:0]  delta_right;
    logic [1:0][1:0]       delta_zero;
    logic [1:0][1:0]       delta_saturate;
    logic [1:0][22:0]      centre_mantissa;
    logic [1:0]            centre_negative;
    logic [1:0][1:0][4:0]  centre_right;
    logic [1:0][1:0]       centre_zero;
    logic [1:0][1:0]       centre_saturate;
    logic [1:0][11:0]      recip;
    logic [1:0][4:0]       count;
    logic [1:0][3:0]       level;
    logic [1:0][3:0]       level2;
    logic [7:0]            level_frac;
    info_t                 info;
  } stage8_t;

  stage8_t               s8;
  logic [1:0][31:0]      centre_value;
  logic [1:0][3:0]       axis_scale;
  logic [1:0][1:0][31:0] major_vector;
  logic [1:0][1:0][4:0]  delta_right;
  logic [1:0][1:0]       delta_zero;
  logic [1:0][1:0]       delta_saturate;
  logic [1:0][1:0][4:0]  centre_right;
  logic [1:0][1:0]       centre_zero;
  logic [1:0][1:0]       centre_saturate;
  logic [1:0][1:0][22:0] delta_mantissa;
  logic [1:0][1:0]       delta_negative;
  logic [1:0][11:0]      recip;

  assign centre_value[0] = s7.source.u;
  assign centre_value[1] = s7.source.v;
  assign axis_scale[0]   = s7.source.lw;
  assign axis_scale[1]   = s7.source.lh;

  // Chroma planes are one size down, which adds one to the limit
  for (genvar plane = 0; plane < 2; plane++) begin : g_major
    assign major_vector[plane] = s7.major_a[plane] ? s7.source.jacobian[1:0] : s7.source.jacobian[3:2];
    assign recip[plane]        = half_step_recip(s7.count[plane]);

    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      assign delta_mantissa[plane][axis] = major_vector[plane][axis][22:0];
      assign delta_negative[plane][axis] = major_vector[plane][axis][31];

      fp32_to_fixed #(
        .LIMIT (140 + plane)
      ) u_delta (
        .value    (major_vector[plane][axis][30:0]),
        .scale    (axis_scale[axis]),
        .level    (s7.level[plane]),
        .right    (delta_right[plane][axis]),
        .zero     (delta_zero[plane][axis]),
        .saturate (delta_saturate[plane][axis])
      );

      fp32_to_fixed #(
        .LIMIT (140 + plane)
      ) u_centre (
        .value    (centre_value[axis][30:0]),
        .scale    (axis_scale[axis]),
        .level    (s7.level[plane]),
        .right    (centre_right[plane][axis]),
        .zero     (centre_zero[plane][axis]),
        .saturate (centre_saturate[plane][axis])
      );
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    s8.delta_mantissa     <= delta_mantissa;
    s8.delta_negative     <= delta_negative;
    s8.delta_right        <= delta_right;
    s8.delta_zero         <= delta_zero;
    s8.delta_saturate     <= delta_saturate;
    s8.centre_mantissa[0] <= s7.source.u[22:0];
    s8.centre_mantissa[1] <= s7.source.v[22:0];
    s8.centre_negative[0] <= s7.source.u[31];
    s8.centre_negative[1] <= s7.source.v[31];
    s8.centre_right       <= centre_right;
    s8.centre_zero        <= centre_zero;
    s8.centre_saturate    <= centre_saturate;
    s8.recip              <= recip;
    s8.count              <= s7.count;
    s8.level              <= s7.level;
    s8.level2             <= s7.level2;
    s8.level_frac         <= s7.level_frac;
    s8.info               <= s7.info;
  end

  // --------------------------------------------------------------------------
  // Stage 9: major vector and centre in texels
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0][1:0][23:0] delta_mag;
    logic [1:0][1:0]       delta_negative;
    logic [1:0][1:0][23:0] centre_mag;
    logic [1:0]            centre_negative;
    logic [1:0][6:0]       recip_negative;
    logic [1:0][6:0]       recip_one;
    logic [1:0][6:0]       recip_two;
    logic [1:0][4:0]       count;
    logic [1:0][3:0]       level;
    logic [1:0][3:0]       level2;
    logic [7:0]            level_frac;
    info_t                 info;
  } stage9_t;

  stage9_t               s9;
  logic [1:0][1:0][23:0] delta_mag;
  logic [1:0][1:0][23:0] centre_mag;
  logic [1:0][6:0]       recip_negative;
  logic [1:0][6:0]       recip_one;
  logic [1:0][6:0]       recip_two;

  for (genvar plane = 0; plane < 2; plane++) begin : g_shift
    convert_booth_encode #(
      .DIGITS (7)
    ) u_encode (
      .multiplier ({2'b00, s8.recip[plane]}),
      .negative   (recip_negative[plane]),
      .one        (recip_one[plane]),
      .two        (recip_two[plane])
    );

    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      assign delta_mag[plane][axis]  = significand_shift(s8.delta_mantissa[plane][axis], s8.delta_right[plane][axis],
                                                         s8.delta_zero[plane][axis], s8.delta_saturate[plane][axis]);
      assign centre_mag[plane][axis] = significand_shift(s8.centre_mantissa[axis], s8.centre_right[plane][axis],
                                                         s8.centre_zero[plane][axis], s8.centre_saturate[plane][axis]);
    end
  end

  always_ff @(posedge stage_clk[9]) begin
    s9.delta_mag       <= delta_mag;
    s9.delta_negative  <= s8.delta_negative;
    s9.centre_mag      <= centre_mag;
    s9.centre_negative <= s8.centre_negative;
    s9.recip_negative  <= recip_negative;
    s9.recip_one       <= recip_one;
    s9.recip_two       <= recip_two;
    s9.count           <= s8.count;
    s9.level           <= s8.level;
    s9.level2          <= s8.level2;
    s9.level_frac      <= s8.level_frac;
    s9.info            <= s8.info;
  end

  // --------------------------------------------------------------------------
  // Stage 10: half-step products in carry-save form
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0][1:0][1:0][35:0] product;
    logic [1:0][1:0]            delta_negative;
    logic [1:0][1:0][23:0]      centre_mag;
    logic [1:0]                 centre_negative;
    logic [1:0][4:0]            count;
    logic [1:0][3:0]            level;
    logic [1:0][3:0]            level2;
    logic [7:0]                 level_frac;
    info_t                      info;
  } stage10_t;

  stage10_t                   s10;
  logic [1:0][1:0][1:0][35:0] product;

  // delta = (d * R2N) >>> 12 is formed on |d|. A negative d needs
  // floor((|d| * R - 1) / 4096), so the 1 is taken off as an all-ones row
  // and the quotient is inverted in the next stage.
  for (genvar plane = 0; plane < 2; plane++) begin : g_product
    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      logic [6:0][35:0] rows;

      convert_booth_rows #(
        .MULTIPLICAND_WIDTH (24),
        .DIGITS             (7),
        .WIDTH              (36)
      ) u_rows (
        .multiplicand (s9.delta_mag[plane][axis]),
        .negative     (s9.recip_negative[plane]),
        .one          (s9.recip_one[plane]),
        .two          (s9.recip_two[plane]),
        .rows         (rows)
      );

      filter_carry_save #(
        .ROWS  (8),
        .WIDTH (36)
      ) u_reduce (
        .rows    ({{36{s9.delta_negative[plane][axis]}}, rows}),
        .reduced (product[plane][axis])
      );
    end
  end

  always_ff @(posedge stage_clk[10]) begin
    s10.product         <= product;
    s10.delta_negative  <= s9.delta_negative;
    s10.centre_mag      <= s9.centre_mag;
    s10.centre_negative <= s9.centre_negative;
    s10.count           <= s9.count;
    s10.level           <= s9.level;
    s10.level2          <= s9.level2;
    s10.level_frac      <= s9.level_frac;
    s10.info            <= s9.info;
  end

  // --------------------------------------------------------------------------
  // Stage 11: half step and signed centre
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0][1:0][23:0] delta;
    logic [1:0][1:0][23:0] centre;
    logic [1:0][3:0]       steps_back;
    logic [1:0][2:0]       steps_ones;
    logic [1:0][4:0]       count;
    logic [1:0][3:0]       level;
    logic [1:0][3:0]       level2;
    logic [7:0]            level_frac;
    info_t                 info;
  } stage11_t;

  stage11_t              s11;
  logic [1:0][1:0][23:0] delta;
  logic [1:0][1:0][23:0] centre;
  logic [1:0][3:0]       steps_back;
  logic [1:0][2:0]       steps_ones;

  for (genvar plane = 0; plane < 2; plane++) begin : g_delta
    assign steps_back[plane] = 4'(s10.count[plane] - 5'd1);
    assign steps_ones[plane] = 3'(steps_back[plane][0]) + 3'(steps_back[plane][1])
                             + 3'(steps_back[plane][2]) + 3'(steps_back[plane][3]);

    // Each add is a module of its own, so that ABC maps it for its own
    // depth. Inside the pipe's module it was mapped to the slack of the
    // pipe's deepest path, as a ripple carry.
    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      footprint_half_step u_half_step (
        .product         (s10.product[plane][axis]),
        .delta_negative  (s10.delta_negative[plane][axis]),
        .centre_mag      (s10.centre_mag[plane][axis]),
        .centre_negative (s10.centre_negative[axis]),
        .delta           (delta[plane][axis]),
        .centre          (centre[plane][axis])
      );
    end
  end

  always_ff @(posedge stage_clk[11]) begin
    s11.delta      <= delta;
    s11.centre     <= centre;
    s11.steps_back <= steps_back;
    s11.steps_ones <= steps_ones;
    s11.count      <= s10.count;
    s11.level      <= s10.level;
    s11.level2     <= s10.level2;
    s11.level_frac <= s10.level_frac;
    s11.info       <= s10.info;
  end

  // --------------------------------------------------------------------------
  // Stage 12: first probe position and step
  // --------------------------------------------------------------------------

  plane_t [1:0]          plane_out;
  logic [1:0][1:0][23:0] start;

  for (genvar plane = 0; plane < 2; plane++) begin : g_start
    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      footprint_start u_start (
        .centre     (s11.centre[plane][axis]),
        .delta      (s11.delta[plane][axis]),
        .steps_back (s11.steps_back[plane]),
        .steps_ones (s11.steps_ones[plane]),
        .start      (start[plane][axis])
      );
    end

    assign plane_out[plane].start_s = start[plane][0];
    assign plane_out[plane].start_t = start[plane][1];
    assign plane_out[plane].step_s  = {s11.delta[plane][0][22:0], 1'b0};
    assign plane_out[plane].step_t  = {s11.delta[plane][1][22:0], 1'b0};
    assign plane_out[plane].count   = s11.count[plane];
    assign plane_out[plane].level   = s11.level[plane];
    assign plane_out[plane].level2  = s11.level2[plane];
  end

  // The position is the pipe's own constant and has no flop. A constant flop
  // would be removed by synthesis, and the probe lanes that read it would no
  // longer match the RTL register by register.
  // verilator lint_off UNDRIVEN
  pixel_t pixel;
  // verilator lint_on UNDRIVEN

  always_ff @(posedge stage_clk[12]) begin
    pixel.luma       <= plane_out[0];
    pixel.chroma     <= plane_out[1];
    pixel.two_levels <= s11.info.two_levels;
    pixel.level_frac <= s11.level_frac;
    pixel.depth10    <= s11.info.depth10;
    pixel.descriptor <= s11.info.descriptor;
    pixel.tag        <= s11.info.tag;
    pixel.both       <= s11.info.both;
  end

  always_comb begin
    out_pixel          = pixel;
    out_pixel.position = POSITION;
  end

endmodule
