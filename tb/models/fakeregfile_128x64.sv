// ============================================================================
// fakeregfile_128x64.sv
// Simulation model of the 128x64 two-port register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // The macro gives no defined result for a read and a write of one address
  // on the same edge. The check is made on rclk because the block clocks
  // both ports from one clock.
  always @(posedge rclk) begin
    assert (!(ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in))
      else $error("fakeregfile_128x64: read and write of address %0d on one edge", raddr_in);
  end

endmodule
