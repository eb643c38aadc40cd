// ============================================================================
// bilinear_vertical.sv
// Vertical interpolation in carry-save form
// ============================================================================

module bilinear_vertical (
  input  logic [17:0]      top,
  input  logic [17:0]      bottom,
  input  logic [7:0]       fy,
  output logic [1:0][25:0] partial
);

  // Same form as the horizontal pass: top + sum of (fy[k] ? bottom : top) << k
  logic [8:0][25:0] rows;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rows[k] = 26'(fy[k] ? bottom : top) << k;
    end
    rows[8] = 26'(top);
  end

  filter_carry_save #(
    .ROWS  (9),
    .WIDTH (26)
  ) u_reduce (
    .rows    (rows),
    .reduced (partial)
  );

endmodule
