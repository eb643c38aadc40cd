// ============================================================================
// ring_node.sv
// Configuration ring node and shadow registers
// ============================================================================

module ring_node
  import yuv_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  output config_t     shadow,
  output logic        commit_request,
  input  logic        commit_acknowledge,
  input  logic        commit_armed
);

  // --------------------------------------------------------------------------
  // Ring input flops
  // --------------------------------------------------------------------------

  // Neither the input nor the output stage has a reset, so a ring reset never
  // drops a packet addressed to a node further down the ring.
  logic        in_valid;
  logic [47:0] in_data;
  logic        in_clk;

  clock_gate u_in_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
  end

  always_ff @(posedge in_clk) begin
    in_data <= ring_in_data;
  end

  // --------------------------------------------------------------------------
  // Packet decode
  // --------------------------------------------------------------------------

  logic [7:0]  hop;
  logic [7:0]  address;
  logic [31:0] data;
  logic        take;
  logic        is_descriptor;
  logic        is_register;
  logic        is_status;
  logic        is_commit;

  assign hop     = in_data[47:40];
  assign address = in_data[39:32];
  assign data    = in_data[31:0];

  assign take = in_valid & (hop == 8'd0);

  assign is_descriptor  = address[7:3] == 5'b00000;
  assign is_register    = is_descriptor | ((address >= 8'h10) & (address <= 8'h1B));
  assign is_status      = address == 8'hFE;
  assign is_commit      = address == 8'hFF;

  // --------------------------------------------------------------------------
  // Commit request and dropped flag
  // --------------------------------------------------------------------------

  logic acknowledge_sync;
  logic armed_sync;
  logic discarded;
  logic handshake_busy;
  logic write_strobe;
  logic commit_strobe;
  logic dropped;

  sync_2ff u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (commit_acknowledge),
    .q     (acknowledge_sync)
  );

  // commit_armed is low from a core reset until the core has seen the
  // request low after it. A request acknowledged meanwhile was discarded
  // without a copy, which sets dropped. commit_armed stays steady from
  // before the acknowledge rises until after the request falls, so the two
  // synchronizers agree at the edge that ends the request.
  sync_2ff u_armed_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (commit_armed),
    .q     (armed_sync)
  );

  assign handshake_busy = commit_request | acknowledge_sync;
  assign discarded      = commit_request & acknowledge_sync & !armed_sync;

  assign write_strobe  = ring_rst_n & take & is_register & !handshake_busy;
  assign commit_strobe = ring_rst_n & take & is_commit & !handshake_busy;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      commit_request <= 1'b0;
    end else if (commit_strobe) begin
      commit_request <= 1'b1;
    end else if (commit_request & acknowledge_sync) begin
      commit_request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      dropped <= 1'b0;
    end else if ((take & (is_register | is_commit) & handshake_busy) | discarded) begin
      dropped <= 1'b1;
    end else if (take & is_status) begin
      dropped <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Ring output flops
  // --------------------------------------------------------------------------

  logic        out_clk;
  logic [47:0] forward_data;

  clock_gate u_out_gate (
    .clk         (ring_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_comb begin
    if (take & is_status) begin
      forward_data = {8'hFF, 8'hFE, 31'd0, dropped};
    end else begin
      forward_data = {hop - 8'd1, address, data};
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= in_valid & (!take | is_status);
  end

  always_ff @(posedge out_clk) begin
    ring_out_data <= forward_data;
  end

  // --------------------------------------------------------------------------
  // Shadow registers
  // --------------------------------------------------------------------------

  // One clock gate per register address. The shadow has no reset and keeps
  // its contents across both resets.
  for (genvar index = 0; index < 8; index++) begin : g_descriptor
    logic        descriptor_clk;
    descriptor_t value;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (write_strobe & (address == 8'(index))),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      value <= data[12:0];
    end

    assign shadow.descriptor[index] = value;
  end

  for (genvar index = 0; index < 9; index++) begin : g_coefficient
    logic        coefficient_clk;
    logic [13:0] value;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (write_strobe & (address == 8'(8'h10 + index))),
      .test_enable (scan_en),
      .gated_clk   (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk) begin
      value <= data[13:0];
    end

    assign shadow.coeff[index] = value;
  end

  logic offsets_clk;
  logic alpha_clk;
  logic sampling_clk;

  clock_gate u_offsets_gate (
    .clk         (ring_clk),
    .enable      (write_strobe & (address == 8'h19)),
    .test_enable (scan_en),
    .gated_clk   (offsets_clk)
  );

  clock_gate u_alpha_gate (
    .clk         (ring_clk),
    .enable      (write_strobe & (address == 8'h1A)),
    .test_enable (scan_en),
    .gated_clk   (alpha_clk)
  );

  clock_gate u_sampling_gate (
    .clk         (ring_clk),
    .enable      (write_strobe & (address == 8'h1B)),
    .test_enable (scan_en),
    .gated_clk   (sampling_clk)
  );

  logic [9:0]  y_offset;
  logic [9:0]  c_offset;
  logic [15:0] alpha;
  logic [4:0]  aniso_limit;
  logic [7:0]  lod_bias;
  logic [7:0]  lod_min;
  logic [7:0]  lod_max;

  always_ff @(posedge offsets_clk) begin
    y_offset <= data[9:0];
    c_offset <= data[25:16];
  end

  always_ff @(posedge alpha_clk) begin
    alpha <= data[15:0];
  end

  always_ff @(posedge sampling_clk) begin
    aniso_limit <= data[4:0];
    lod_bias    <= data[15:8];
    lod_min     <= data[23:16];
    lod_max     <= data[31:24];
  end

  assign shadow.y_offset    = y_offset;
  assign shadow.c_offset    = c_offset;
  assign shadow.alpha       = alpha;
  assign shadow.aniso_limit = aniso_limit;
  assign shadow.lod_bias    = lod_bias;
  assign shadow.lod_min     = lod_min;
  assign shadow.lod_max     = lod_max;

endmodule
