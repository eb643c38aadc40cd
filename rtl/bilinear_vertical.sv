// ============================================================================
// bilinear_vertical.sv
// Vertical interpolation to a 10.2 result
// ============================================================================

module bilinear_vertical (
  input  logic [17:0] top,
  input  logic [17:0] bottom,
  input  logic [7:0]  fy,
  input  logic [8:0]  fy_inverse,
  output logic [11:0] value
);

  logic [25:0] sum;

  // fy_inverse is 256 - fy, formed a stage earlier
  assign sum   = top * fy_inverse + bottom * fy;
  assign value = sum[25:14];

endmodule
