// ============================================================================
// config_ring.sv
// Configuration ring node with commit crossing
// ============================================================================

module config_ring
  import yuv_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  input  logic        pipe_busy,
  output config_t     active,
  output logic        config_hold
);

  config_t shadow;
  logic    commit_request;
  logic    commit_acknowledge;
  logic    commit_armed;

  // --------------------------------------------------------------------------
  // Ring domain
  // --------------------------------------------------------------------------

  ring_node u_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .shadow             (shadow),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .commit_armed       (commit_armed)
  );

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  config_commit u_commit (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .commit_request     (commit_request),
    .shadow             (shadow),
    .commit_acknowledge (commit_acknowledge),
    .commit_armed       (commit_armed),
    .pipe_busy          (pipe_busy),
    .active             (active),
    .config_hold        (config_hold)
  );

endmodule
