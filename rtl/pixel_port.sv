// ============================================================================
// pixel_port.sv
// Pixel request input flops and skid buffer
// ============================================================================

module pixel_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pix_req_valid,
  input  logic [511:0] pix_req_data,
  output logic         pix_req_ready,

  input  logic         config_hold,

  output logic         fe_valid,
  output logic [511:0] fe_data,
  input  logic         fe_hold,
  output logic         busy
);

  // --------------------------------------------------------------------------
  // Input flops
  // --------------------------------------------------------------------------

  logic         input_valid;
  logic [511:0] input_data;
  logic         input_load;
  logic         input_clk;

  assign input_load = pix_req_valid & pix_req_ready;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= pix_req_data;
  end

  // --------------------------------------------------------------------------
  // Skid control
  // --------------------------------------------------------------------------

  // The head entry drives fe_data. The tail entry catches the beat that is
  // already in the input flops when the footprint holds.
  logic         tail_valid;
  logic [511:0] tail_data;
  logic         head_pop;
  logic         head_free;
  logic         advance;
  logic         head_load;
  logic         tail_load;
  logic         input_valid_next;
  logic         head_valid_next;
  logic         tail_valid_next;

  assign head_pop  = fe_valid & !fe_hold;
  assign head_free = !fe_valid | head_pop;
  assign advance   = input_valid & (!tail_valid | head_pop);
  assign head_load = head_free & (tail_valid | advance);
  assign tail_load = advance & (!head_free | tail_valid);

  assign input_valid_next = input_load | (input_valid & !advance);
  assign head_valid_next  = head_free ? (tail_valid | advance) : 1'b1;
  assign tail_valid_next  = head_free ? (tail_valid & advance) : (tail_valid | advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      fe_valid    <= 1'b0;
      tail_valid  <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      fe_valid    <= head_valid_next;
      tail_valid  <= tail_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Ready is registered, so it is cleared whenever the next state leaves no
  // room for one more beat in the three registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_req_ready <= 1'b0;
    end else begin
      pix_req_ready <= !config_hold & !(input_valid_next & head_valid_next & tail_valid_next);
    end
  end

  // --------------------------------------------------------------------------
  // Skid entries
  // --------------------------------------------------------------------------

  logic head_clk;
  logic tail_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (tail_valid) begin
      fe_data <= tail_data;
    end else begin
      fe_data <= input_data;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= input_data;
  end

  assign busy = input_valid | fe_valid | tail_valid;

endmodule
