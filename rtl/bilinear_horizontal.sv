// ============================================================================
// bilinear_horizontal.sv
// Horizontal interpolation of a quad in carry-save form
// ============================================================================

module bilinear_horizontal (
  input  logic [39:0]      quad,
  input  logic             depth10,
  input  logic [7:0]       fx,
  output logic [1:0][17:0] top,
  output logic [1:0][17:0] bottom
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
  // Partial products
  // --------------------------------------------------------------------------

  // t0 * (256 - fx) + t1 * fx equals t0 + sum over k of (fx[k] ? t1 : t0) << k,
  // because 256 - fx is ~fx + 1. This needs no subtraction and no sign.
  logic [8:0][17:0] top_rows;
  logic [8:0][17:0] bottom_rows;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      top_rows[k]    = 18'(fx[k] ? texel[1] : texel[0]) << k;
      bottom_rows[k] = 18'(fx[k] ? texel[3] : texel[2]) << k;
    end
    top_rows[8]    = 18'(texel[0]);
    bottom_rows[8] = 18'(texel[2]);
  end

  // --------------------------------------------------------------------------
  // Reduction
  // --------------------------------------------------------------------------

  filter_carry_save #(
    .ROWS  (9),
    .WIDTH (18)
  ) u_top (
    .rows    (top_rows),
    .reduced (top)
  );

  filter_carry_save #(
    .ROWS  (9),
    .WIDTH (18)
  ) u_bottom (
    .rows    (bottom_rows),
    .reduced (bottom)
  );

endmodule
