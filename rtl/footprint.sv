// ============================================================================
// footprint.sv
// Footprint unit, one pipe per pixel lane
// ============================================================================

module footprint
  import yuv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  config_t      active,
  input  logic         fe_valid,
  input  logic [511:0] fe_data,
  input  logic         fe_hold,
  output logic [1:0]   fp_valid,
  output pixel_t [1:0] fp_pixel,
  output logic         busy
);

  logic       both;
  logic [1:0] pipe_busy;

  assign both = fe_data[196] & fe_data[452];

  for (genvar p = 0; p < 2; p++) begin : g_pipe
    footprint_pipe #(
      .POSITION (1'(p))
    ) u_pipe (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .active    (active),
      .in_valid  (fe_valid & fe_data[256*p+196]),
      .in_data   (fe_data[256*p +: 256]),
      .in_both   (both),
      .hold      (fe_hold),
      .out_valid (fp_valid[p]),
      .out_pixel (fp_pixel[p]),
      .busy      (pipe_busy[p])
    );
  end

  assign busy = |pipe_busy;

endmodule
