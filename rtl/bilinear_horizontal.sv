// ============================================================================
// bilinear_horizontal.sv
// Horizontal interpolation of one texel quad
// ============================================================================

module bilinear_horizontal (
  input  logic [39:0] quad,
  input  logic        depth10,
  input  logic [7:0]  fx,
  output logic [17:0] top,
  output logic [17:0] bottom
);

  // --------------------------------------------------------------------------
  // Texel expansion
  // --------------------------------------------------------------------------

  logic [3:0][9:0] texel;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (depth10) begin
        texel[i] = quad[10*i +: 10];
      end else begin
        texel[i] = {quad[10*i +: 8], quad[10*i + 6 +: 2]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row interpolation
  // --------------------------------------------------------------------------

  // t0 * (256 - fx) + t1 * fx, written as t0 * 256 + fx * (t1 - t0)
  logic signed [10:0] top_difference;
  logic signed [10:0] bottom_difference;
  logic signed [19:0] top_product;
  logic signed [19:0] bottom_product;
  logic signed [19:0] top_sum;
  logic signed [19:0] bottom_sum;

  assign top_difference    = signed'({1'b0, texel[1]}) - signed'({1'b0, texel[0]});
  assign bottom_difference = signed'({1'b0, texel[3]}) - signed'({1'b0, texel[2]});

  assign top_product    = top_difference * signed'({1'b0, fx});
  assign bottom_product = bottom_difference * signed'({1'b0, fx});

  assign top_sum    = signed'({2'b00, texel[0], 8'd0}) + top_product;
  assign bottom_sum = signed'({2'b00, texel[2], 8'd0}) + bottom_product;

  assign top    = top_sum[17:0];
  assign bottom = bottom_sum[17:0];

endmodule
