// ============================================================================
// yuv_sampler.sv
// Anisotropic 4:2:0 YUV sampler, top level
// ============================================================================

module yuv_sampler
  import yuv_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,

  input  logic                 pix_req_valid,
  input  logic [511:0]         pix_req_data,
  output logic                 pix_req_ready,

  output logic                 res_valid,
  output logic [159:0]         res_data,
  input  logic                 res_ready,

  output logic                 tex_req_valid,
  output logic [191:0]         tex_req_data,
  input  logic                 tex_req_ready,

  input  logic                 tex_rtn_valid,
  input  logic [255:0]         tex_rtn_data,
  output logic [2*LANES-1:0]   tex_rtn_credit,

  input  logic                 pt_in_valid,
  input  logic [7:0]           pt_in_tag,
  input  logic [511:0]         pt_in_data,
  output logic                 pt_out_valid,
  output logic [7:0]           pt_out_tag,
  output logic [511:0]         pt_out_data,

  input  logic                 ring_in_valid,
  input  logic [47:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [47:0]          ring_out_data,

  input  logic                 scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]          scan_out
);

  // Scan chains are stitched in the flow.
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic ring_sync_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_sync_rst_n)
  );

  // --------------------------------------------------------------------------
  // Configuration ring
  // --------------------------------------------------------------------------

  config_t active;
  logic    config_hold;
  logic    pipe_busy;

  config_ring u_config (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pipe_busy      (pipe_busy),
    .active         (active),
    .config_hold    (config_hold)
  );

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------

  logic         fe_valid;
  logic [511:0] fe_data;
  logic         fe_hold;
  logic         pixel_busy;

  pixel_port u_pixel_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pix_req_valid  (pix_req_valid),
    .pix_req_data   (pix_req_data),
    .pix_req_ready  (pix_req_ready),
    .config_hold    (config_hold),
    .fe_valid       (fe_valid),
    .fe_data        (fe_data),
    .fe_hold        (fe_hold),
    .busy           (pixel_busy)
  );

  logic [1:0]   fp_valid;
  pixel_t [1:0] fp_pixel;
  logic         footprint_busy;

  footprint u_footprint (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .active   (active),
    .fe_valid (fe_valid),
    .fe_data  (fe_data),
    .fe_hold  (fe_hold),
    .fp_valid (fp_valid),
    .fp_pixel (fp_pixel),
    .busy     (footprint_busy)
  );

  // --------------------------------------------------------------------------
  // Probe sequencer
  // --------------------------------------------------------------------------

  logic [LANES-1:0]       ctx_write;
  logic [LANES-1:0][63:0] ctx_data;
  logic [LANES-1:0]       chroma_reserve;
  logic [LANES-1:0]       luma_space;
  logic [LANES-1:0]       chroma_space;
  logic                   sequencer_busy;

  probe_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fp_valid       (fp_valid),
    .fp_pixel       (fp_pixel),
    .fe_hold        (fe_hold),
    .ctx_write      (ctx_write),
    .ctx_data       (ctx_data),
    .chroma_reserve (chroma_reserve),
    .luma_space     (luma_space),
    .chroma_space   (chroma_space),
    .tex_req_valid  (tex_req_valid),
    .tex_req_data   (tex_req_data),
    .tex_req_ready  (tex_req_ready),
    .busy           (sequencer_busy)
  );

  // --------------------------------------------------------------------------
  // Texel return
  // --------------------------------------------------------------------------

  logic [2:0]       rtn_valid;
  logic [2:0][83:0] rtn_slot;
  logic             return_busy;

  texel_return_port u_texel_return (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tex_rtn_valid (tex_rtn_valid),
    .tex_rtn_data  (tex_rtn_data),
    .rtn_valid     (rtn_valid),
    .rtn_slot      (rtn_slot),
    .busy          (return_busy)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0]       result_space;
  logic [LANES-1:0]       result_reserve;
  logic [LANES-1:0]       lane_result_valid;
  logic [LANES-1:0][47:0] lane_result_rgb;
  logic [LANES-1:0][14:0] lane_result_tag;
  logic [LANES-1:0]       lane_result_position;
  logic [LANES-1:0]       lane_result_both;
  logic [LANES-1:0]       lane_busy;

  for (genvar k = 0; k < LANES; k++) begin : lane
    sampler_lane #(
      .LANE (k)
    ) u_lane (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .active          (active),
      .ctx_write       (ctx_write[k]),
      .ctx_data        (ctx_data[k]),
      .chroma_reserve  (chroma_reserve[k]),
      .luma_space      (luma_space[k]),
      .chroma_space    (chroma_space[k]),
      .rtn_valid       (rtn_valid),
      .rtn_slot        (rtn_slot),
      .credit          (tex_rtn_credit[2*k +: 2]),
      .result_space    (result_space[k]),
      .result_reserve  (result_reserve[k]),
      .result_valid    (lane_result_valid[k]),
      .result_rgb      (lane_result_rgb[k]),
      .result_tag      (lane_result_tag[k]),
      .result_position (lane_result_position[k]),
      .result_both     (lane_result_both[k]),
      .busy            (lane_busy[k])
    );
  end

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------

  logic result_busy;

  result_port #(
    .LANES (LANES)
  ) u_result_port (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .active               (active),
    .lane_result_valid    (lane_result_valid),
    .lane_result_rgb      (lane_result_rgb),
    .lane_result_tag      (lane_result_tag),
    .lane_result_position (lane_result_position),
    .lane_result_both     (lane_result_both),
    .result_space         (result_space),
    .result_reserve       (result_reserve),
    .res_valid            (res_valid),
    .res_data             (res_data),
    .res_ready            (res_ready),
    .busy                 (result_busy)
  );

  // --------------------------------------------------------------------------
  // Pass-through
  // --------------------------------------------------------------------------

  pass_through u_pass_through (
    .clk          (clk),
    .scan_en      (scan_en),
    .pt_in_valid  (pt_in_valid),
    .pt_in_tag    (pt_in_tag),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_tag   (pt_out_tag),
    .pt_out_data  (pt_out_data)
  );

  // --------------------------------------------------------------------------
  // Drain status
  // --------------------------------------------------------------------------

  assign pipe_busy = pixel_busy | footprint_busy | sequencer_busy | return_busy | (|lane_busy) | result_busy;

endmodule
