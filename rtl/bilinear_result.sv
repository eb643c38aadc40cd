// ============================================================================
// bilinear_result.sv
// Final sum and 10.2 scaling of the filter
// ============================================================================

module bilinear_result (
  input  logic [1:0][25:0] partial,
  output logic [11:0]      value
);

  logic [25:0] sum;

  assign sum   = partial[0] + partial[1];
  assign value = sum[25:14];

endmodule
