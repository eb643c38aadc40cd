// ============================================================================
// staging_credit.sv
// Texel return credit counter of one stream
// ============================================================================

module staging_credit
  import yuv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic freed,
  output logic credit
);

  // Reset owes the L1 a full FIFO of 128 credits, granted one per cycle.
  logic [7:0] owed;
  logic       owing;

  assign owing = owed != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed   <= 8'(FIFO_DEPTH);
      credit <= 1'b0;
    end else begin
      owed   <= owed + 8'(freed) - 8'(owing);
      credit <= owing;
    end
  end

endmodule
