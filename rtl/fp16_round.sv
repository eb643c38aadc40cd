// ============================================================================
// fp16_round.sv
// Round to nearest even and FP16 packing
// ============================================================================

module fp16_round (
  input  logic [3:0]  shift,
  input  logic [10:0] mantissa,
  input  logic        guard,
  input  logic        sticky,
  output logic [15:0] half
);

  logic round_up;

  // The mantissa's leading one lands in bit 10 and adds exactly one to the
  // exponent field, and a rounding carry out of the mantissa moves on into the
  // exponent.
  assign round_up = guard & (sticky | mantissa[0]);
  assign half     = {1'b0, shift, 10'd0} + {5'd0, mantissa} + {15'd0, round_up};

endmodule
