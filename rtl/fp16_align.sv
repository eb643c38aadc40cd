// ============================================================================
// fp16_align.sv
// Exponent and mantissa alignment for FP16 rounding
// ============================================================================

module fp16_align (
  input  logic [23:0] value,
  output logic [3:0]  shift,
  output logic [10:0] mantissa,
  output logic        guard,
  output logic        sticky
);

  // --------------------------------------------------------------------------
  // Leading one
  // --------------------------------------------------------------------------

  // Values below 2048 keep shift 0, which also covers the subnormals.
  always_comb begin
    shift = 4'd0;
    for (int i = 11; i <= 23; i++) begin
      if (value[i]) begin
        shift = 4'(i - 10);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Mantissa and round bits
  // --------------------------------------------------------------------------

  logic [23:0] below_mask;

  assign mantissa   = 11'(value >> shift);
  assign below_mask = (24'd1 << shift) - 24'd1;
  assign guard      = |(value & (below_mask ^ (below_mask >> 1)));
  assign sticky     = |(value & (below_mask >> 1));

endmodule
