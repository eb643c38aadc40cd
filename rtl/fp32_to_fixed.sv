// ============================================================================
// fp32_to_fixed.sv
// FP32 to saturated fixed-point magnitude and sign
// ============================================================================

module fp32_to_fixed (
  input  logic [31:0]       value,
  input  logic signed [9:0] offset,
  output logic [23:0]       magnitude,
  output logic              negative
);

  // offset is scale + fraction bits - 150, so the left shift applied to the
  // 24-bit significand is exponent + offset. Every caller keeps it below
  // zero for normal inputs that do not saturate.

  logic [7:0]        exponent;
  logic [22:0]       mantissa;
  logic              zero;
  logic              saturate;
  logic signed [9:0] shift;
  logic [9:0]        right;
  logic [23:0]       shifted;

  assign exponent = value[30:23];
  assign mantissa = value[22:0];
  assign negative = value[31];

  // Zero, denormal and NaN inputs
  assign zero = (exponent == 8'd0) | ((exponent == 8'hFF) & (mantissa != 23'd0));

  // Shift amount
  assign shift    = $signed({2'b00, exponent}) + offset;
  assign saturate = !shift[9] | (exponent == 8'hFF);
  assign right    = -shift;

  // Right shifts of 24 and above leave nothing
  assign shifted = {1'b1, mantissa} >> right[4:0];

  always_comb begin
    if (zero) begin
      magnitude = 24'd0;
    end else if (saturate) begin
      magnitude = 24'h7FFFFF;
    end else if (right[9:5] != 5'd0) begin
      magnitude = 24'd0;
    end else begin
      magnitude = shifted;
    end
  end

endmodule
