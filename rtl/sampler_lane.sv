// ============================================================================
// sampler_lane.sv
// One sampling lane: staging, filter and convert
// ============================================================================

module sampler_lane
  import yuv_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  config_t          active,
  input  logic             ctx_write,
  input  logic [63:0]      ctx_data,
  input  logic             chroma_reserve,
  output logic             luma_space,
  output logic             chroma_space,
  input  logic [2:0]       rtn_valid,
  input  logic [2:0][83:0] rtn_slot,
  output logic [1:0]       credit,
  input  logic             result_space,
  output logic             result_reserve,
  output logic             result_valid,
  output logic [47:0]      result_rgb,
  output logic [14:0]      result_tag,
  output logic             result_position,
  output logic             result_both,
  output logic             busy
);

  // --------------------------------------------------------------------------
  // Texel staging
  // --------------------------------------------------------------------------

  logic        probe_valid;
  context_t    probe_context;
  logic [39:0] luma_quad;
  logic [39:0] cb_quad;
  logic [39:0] cr_quad;
  logic        staging_busy;

  texel_staging #(
    .LANE (LANE)
  ) u_staging (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ctx_write      (ctx_write),
    .ctx_data       (ctx_data),
    .chroma_reserve (chroma_reserve),
    .luma_space     (luma_space),
    .chroma_space   (chroma_space),
    .rtn_valid      (rtn_valid),
    .rtn_slot       (rtn_slot),
    .credit         (credit),
    .result_space   (result_space),
    .result_reserve (result_reserve),
    .probe_valid    (probe_valid),
    .probe_context  (probe_context),
    .luma_quad      (luma_quad),
    .cb_quad        (cb_quad),
    .cr_quad        (cr_quad),
    .busy           (staging_busy)
  );

  // --------------------------------------------------------------------------
  // Filter
  // --------------------------------------------------------------------------

  logic        filt_valid;
  context_t    filt_context;
  logic [11:0] filt_y;
  logic [11:0] filt_cb;
  logic [11:0] filt_cr;
  logic        filter_busy;

  filter_lane u_filter (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .probe_valid   (probe_valid),
    .probe_context (probe_context),
    .luma_quad     (luma_quad),
    .cb_quad       (cb_quad),
    .cr_quad       (cr_quad),
    .filt_valid    (filt_valid),
    .filt_context  (filt_context),
    .filt_y        (filt_y),
    .filt_cb       (filt_cb),
    .filt_cr       (filt_cr),
    .busy          (filter_busy)
  );

  // --------------------------------------------------------------------------
  // Convert and accumulate
  // --------------------------------------------------------------------------

  logic convert_busy;

  convert_accumulate u_convert (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .active          (active),
    .filt_valid      (filt_valid),
    .filt_context    (filt_context),
    .filt_y          (filt_y),
    .filt_cb         (filt_cb),
    .filt_cr         (filt_cr),
    .result_valid    (result_valid),
    .result_rgb      (result_rgb),
    .result_tag      (result_tag),
    .result_position (result_position),
    .result_both     (result_both),
    .busy            (convert_busy)
  );

  assign busy = staging_busy | filter_busy | convert_busy;

endmodule
