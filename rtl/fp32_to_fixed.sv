// ============================================================================
// fp32_to_fixed.sv
// Shift and range decode of an FP32 to fixed conversion
// ============================================================================

module fp32_to_fixed #(
  parameter int LIMIT = 142
) (
  input  logic [30:0] value,
  input  logic [3:0]  scale,
  input  logic [3:0]  level,
  output logic [4:0]  right,
  output logic        zero,
  output logic        saturate
);

  // The significand {1, mantissa} is shifted right by LIMIT + level - scale
  // - exponent, where LIMIT is 150 less the fraction bits. The caller
  // applies the shift in the next stage.

  logic [7:0] exponent;
  logic       special;
  logic [9:0] distance;
  logic       overflow;

  assign exponent = value[30:23];

  // Zero, denormal and NaN inputs
  assign special = (exponent == 8'd0) | ((exponent == 8'hFF) & (value[22:0] != 23'd0));

  assign distance = 10'(LIMIT) + {6'd0, level} - {6'd0, scale} - {2'd0, exponent};
  assign overflow = distance[9] | (distance == 10'd0) | (exponent == 8'hFF);

  // Shifts of 32 and above are flagged as zero here. Shifts of 24 to 31
  // clear the significand in the shifter.
  assign right    = distance[4:0];
  assign zero     = special | (!overflow & (distance[9:5] != 5'd0));
  assign saturate = !special & overflow;

endmodule
