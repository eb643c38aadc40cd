// ============================================================================
// convert_booth_encode.sv
// Radix-4 Booth digits of a signed multiplier
// ============================================================================

module convert_booth_encode #(
  parameter int DIGITS = 7
) (
  input  logic [2*DIGITS-1:0] multiplier,
  output logic [DIGITS-1:0]   negative,
  output logic [DIGITS-1:0]   one,
  output logic [DIGITS-1:0]   two
);

  logic [2*DIGITS:0] bits;

  assign bits = {multiplier, 1'b0};

  // The all-ones triple gives digit 0 with negative clear, so a row is never
  // inverted without a multiple behind it.
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic low;
    logic middle;
    logic high;

    assign low    = bits[2*j];
    assign middle = bits[2*j+1];
    assign high   = bits[2*j+2];

    assign negative[j] = high & ~(middle & low);
    assign one[j]      = middle ^ low;
    assign two[j]      = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
