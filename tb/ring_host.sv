// ============================================================================
// ring_host.sv
// Configuration ring host and ring output checker
// ============================================================================

module ring_host
  import bench_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);

  // --------------------------------------------------------------------------
  // Run controls, set by the test
  // --------------------------------------------------------------------------

  int forward_percent = 0;
  bit noisy_idle      = 1'b0;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Queue entry: [50] either dropped value, [49] packet (0: idle cycle),
  // [48] expected dropped bit, [47:0] packet
  logic [50:0] send_queue   [$];
  logic [49:0] expect_queue [$];
  longint      edges         = 0;
  real         commit_time   = 0.0;
  int          commits       = 0;
  longint      last_edge     = -1;
  int          forwarded     = 0;
  int          replies       = 0;
  bit          reset_sampled = 1'b1;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    expect_queue.push_back('0);
  end

  // --------------------------------------------------------------------------
  // Test interface
  // --------------------------------------------------------------------------

  function automatic void write(input logic [7:0] address, input logic [31:0] data);
    send_queue.push_back({2'b10, 8'h00, address, data});
  endfunction

  // The host leaves 12 ring cycles after a commit before the next packet
  // for this node.
  function automatic void commit();
    send_queue.push_back({2'b10, 8'h00, ADDR_COMMIT, 32'h0});
    idle(12);
  endfunction

  // A write in the cycle after the commit, which the node must drop and flag
  function automatic void commit_then_write(input logic [7:0] address, input logic [31:0] data);
    send_queue.push_back({2'b10, 8'h00, ADDR_COMMIT, 32'h0});
    write(address, data);
    idle(12);
  endfunction

  // An ignored write inside the handshake, which must not set the dropped bit
  function automatic void commit_then_stray();
    send_queue.push_back({2'b10, 8'h00, ADDR_COMMIT, 32'h0});
    stray_write();
    idle(12);
  endfunction

  function automatic void status(input bit dropped);
    send_queue.push_back({2'b01, dropped, 8'h00, ADDR_STATUS, 32'h0});
  endfunction

  // A status read whose dropped bit may be either value
  function automatic void status_either();
    send_queue.push_back({2'b11, 1'b0, 8'h00, ADDR_STATUS, 32'h0});
  endfunction

  function automatic void idle(input int cycles);
    repeat (cycles) begin
      send_queue.push_back('0);
    end
  endfunction

  // A write to an address outside the register map, which the node ignores
  function automatic void stray_write();
    logic [7:0] address;
    case ($urandom_range(2))
      0:       address = 8'($urandom_range(8'h0F, 8'h08));
      1:       address = 8'($urandom_range(8'h1F, 8'h1C));
      default: address = 8'($urandom_range(8'hFD, 8'h20));
    endcase
    write(address, $urandom);
  endfunction

  function automatic void forward();
    send_queue.push_back({2'b10, random_forward()});
  endfunction

  function automatic bit drained();
    return send_queue.size() == 0 && edges > last_edge + 3;
  endfunction

  // Packets for downstream nodes, including addresses that this node would
  // act on at hop 0
  function automatic logic [47:0] random_forward();
    logic [7:0] hop;
    logic [7:0] address;
    hop     = 8'($urandom_range(255, 1));
    address = chance(30) ? (chance(50) ? ADDR_COMMIT : ADDR_STATUS) : 8'($urandom_range(31));
    return {hop, address, 32'($urandom)};
  endfunction

  // --------------------------------------------------------------------------
  // Clocked behaviour
  // --------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    logic [50:0] entry;
    logic [49:0] outcome;
    logic [47:0] expected;
    logic        valid;
    logic [47:0] packet;
    bit          release_cycle;

    edges++;

    // Ring output, two ring cycles behind the input
    if (edges >= 3) begin
      outcome  = expect_queue.pop_front();
      expected = outcome[47:0];
      if (outcome[49]) begin
        expected[0] = ring_out_data[0];
      end
      if (ring_out_valid !== outcome[48]) begin
        fail($sformatf("ring_out_valid is %b, expected %b (packet %h)", ring_out_valid,
                       outcome[48], outcome[47:0]));
      end else if (outcome[48] && outcome[47:32] == {8'hFF, ADDR_STATUS}
                   && ring_out_data[47:1] === expected[47:1] && ring_out_data[0] !== expected[0]) begin
        fail($sformatf("status read returned dropped %b, expected %b", ring_out_data[0], expected[0]));
      end else if (outcome[48] && ring_out_data !== expected) begin
        fail($sformatf("ring_out_data is %h, expected %h", ring_out_data, expected));
      end else if (outcome[48]) begin
        if (outcome[47:40] == 8'hFF && outcome[39:32] == ADDR_STATUS && outcome[31:1] == '0) begin
          replies++;
        end else begin
          forwarded++;
        end
      end
    end

    // Next input: the first cycle after a ring reset always carries a packet
    // for a downstream node
    release_cycle = ring_rst_n && !reset_sampled;
    reset_sampled = ring_rst_n;
    entry         = '0;
    if (release_cycle) begin
      entry = {3'b010, random_forward()};
    end else if (send_queue.size() != 0) begin
      entry = send_queue.pop_front();
    end
    if (!entry[49] && forward_percent > 0 && chance(forward_percent)) begin
      entry = {3'b010, random_forward()};
    end

    valid  = entry[49];
    packet = entry[47:0];
    if (valid) begin
      ring_in_data <= packet;
      last_edge     = edges;
      if (packet[47:40] == 8'h00 && packet[39:32] == ADDR_COMMIT) begin
        commit_time = $realtime;
        commits++;
      end
    end else if (noisy_idle) begin
      ring_in_data <= {$urandom, 16'($urandom)};
    end
    ring_in_valid <= valid;

    // Expected output for this input
    if (!valid) begin
      outcome = '0;
    end else if (packet[47:40] != 8'h00) begin
      outcome = {1'b1, packet[47:40] - 8'd1, packet[39:0]};
    end else if (packet[39:32] == ADDR_STATUS) begin
      outcome = {entry[50], 1'b1, 8'hFF, ADDR_STATUS, 31'h0, entry[48]};
    end else begin
      outcome = '0;
    end
    expect_queue.push_back(outcome);
  end

endmodule
