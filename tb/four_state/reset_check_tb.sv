// ============================================================================
// reset_check_tb.sv
// Four-state power-up reset check of yuv_sampler
// ============================================================================

`timescale 1ns/1ps

module reset_check_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  localparam real CLK_PERIOD        = 0.889;
  localparam real CLK_LOW           = 0.445;
  localparam real RING_PERIOD       = 4.0;
  localparam real RING_PHASE        = 1.37;
  localparam real RESET_START       = 0.1;
  localparam int  CORE_RESET_CYCLES = 4;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  RING_DELAY_CYCLES = 600;
  localparam int  CORE_CHECK_CYCLES = 400;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'bx;
  logic ring_rst_n = 1'bx;
  bit   skip_reset = 1'b0;
  bit   core_first = 1'b0;

  initial begin
    #(CLK_LOW);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD - CLK_LOW);
      clk = 1'b0;
      #(CLK_LOW);
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // +skip_reset leaves both resets high from the start, which must fail.
  // +core_first holds ring_rst_n high and pulls it low 600 clk cycles after
  // rst_n falls.
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    core_first = $test$plusargs("core_first");
    #(RESET_START);
    rst_n      = skip_reset;
    ring_rst_n = skip_reset | core_first;
    fork
      begin
        #(CORE_RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
      end
      begin
        if (core_first) begin
          #(RING_DELAY_CYCLES * CLK_PERIOD);
          ring_rst_n = skip_reset;
        end
        #(RING_RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1'b1;
      end
    join
  end

  // --------------------------------------------------------------------------
  // Design under test, every input at 0
  // --------------------------------------------------------------------------

  logic         pix_req_ready;
  logic         res_valid;
  logic [159:0] res_data;
  logic         tex_req_valid;
  logic [191:0] tex_req_data;
  logic [3:0]   tex_rtn_credit;
  logic         pt_out_valid;
  logic [7:0]   pt_out_tag;
  logic [511:0] pt_out_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [15:0]  scan_out;

  yuv_sampler dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pix_req_valid  (1'b0),
    .pix_req_data   (512'd0),
    .pix_req_ready  (pix_req_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (1'b0),
    .tex_req_valid  (tex_req_valid),
    .tex_req_data   (tex_req_data),
    .tex_req_ready  (1'b0),
    .tex_rtn_valid  (1'b0),
    .tex_rtn_data   (256'd0),
    .tex_rtn_credit (tex_rtn_credit),
    .pt_in_valid    (1'b0),
    .pt_in_tag      (8'd0),
    .pt_in_data     (512'd0),
    .pt_out_valid   (pt_out_valid),
    .pt_out_tag     (pt_out_tag),
    .pt_out_data    (pt_out_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------

  localparam int OUTPUTS = 7;

  string names [OUTPUTS] = '{"pix_req_ready", "res_valid", "tex_req_valid", "tex_rtn_credit",
                             "pt_out_valid", "ring_out_valid", "scan_out"};
  int    unknown_count [OUTPUTS];
  real   first_unknown [OUTPUTS];
  bit    checking    = 1'b0;
  int    core_cycles = 0;
  int    ring_cycles = 0;

  function automatic void note(input int index, input bit unknown);
    if (unknown) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_count[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      core_cycles++;
      note(0, $isunknown(pix_req_ready));
      note(1, $isunknown(res_valid));
      note(2, $isunknown(tex_req_valid));
      note(3, $isunknown(tex_rtn_credit));
      note(4, $isunknown(pt_out_valid));
      note(6, $isunknown(scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_cycles++;
      note(5, $isunknown(ring_out_valid));
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  initial begin
    int failures;

    for (int k = 0; k < OUTPUTS; k++) begin
      unknown_count[k] = 0;
      first_unknown[k] = 0.0;
    end

    // The ring reset ends last, so both have ended here
    #(RESET_START + RING_RESET_CYCLES * RING_PERIOD);
    if (core_first) begin
      #(RING_DELAY_CYCLES * CLK_PERIOD);
    end
    @(negedge clk);
    checking = 1'b1;
    $display("RESET CHECK window from %0.3f ns, skip_reset %0d, core_first %0d", $realtime, skip_reset,
             core_first);
    repeat (CORE_CHECK_CYCLES) @(negedge clk);
    checking = 1'b0;

    failures = 0;
    for (int k = 0; k < OUTPUTS; k++) begin
      if (unknown_count[k] != 0) begin
        $display("RESET CHECK FAIL %s unknown in %0d cycles, first at %0.3f ns",
                 names[k], unknown_count[k], first_unknown[k]);
        failures++;
      end
    end
    $display("RESET CHECK values at %0.3f ns: pix_req_ready %b res_valid %b tex_req_valid %b tex_rtn_credit %b pt_out_valid %b ring_out_valid %b scan_out %h",
             $realtime, pix_req_ready, res_valid, tex_req_valid, tex_rtn_credit, pt_out_valid,
             ring_out_valid, scan_out);
    if (failures == 0) begin
      $display("RESET CHECK PASS %0d core cycles and %0d ring cycles, no control output unknown",
               core_cycles, ring_cycles);
    end
    $finish;
  end

endmodule
