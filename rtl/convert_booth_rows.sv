// ============================================================================
// convert_booth_rows.sv
// Partial product rows of a radix-4 Booth multiply
// ============================================================================

module convert_booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 14,
  parameter int DIGITS             = 7,
  parameter int WIDTH              = 28
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [DIGITS-1:0]             negative,
  input  logic [DIGITS-1:0]             one,
  input  logic [DIGITS-1:0]             two,
  output logic [DIGITS-1:0][WIDTH-1:0]  rows
);

  localparam int SELECT_WIDTH = MULTIPLICAND_WIDTH + 1;
  localparam int FULL_WIDTH   = SELECT_WIDTH + 2 * DIGITS;

  // The rows sum to the product modulo 2^(FULL_WIDTH - 1), so WIDTH must not
  // exceed FULL_WIDTH - 1.

  logic [SELECT_WIDTH-1:0] single;
  logic [SELECT_WIDTH-1:0] double;

  assign single = SELECT_WIDTH'(signed'(multiplicand));
  assign double = {multiplicand, 1'b0};

  // A negative digit inverts its row, and the +1 that completes the two's
  // complement goes into the empty low bits of the next row. The last digit's
  // +1 (negative[DIGITS-1] at bit 2 * DIGITS - 2) is left to the caller.
  //
  // Sign extension is replaced by the usual constant bits: the first row
  // carries {~s, s, s} and every later row {1, ~s} above its sign position.
  for (genvar j = 0; j < DIGITS; j++) begin : g_row
    logic [SELECT_WIDTH-1:0] selected;
    logic [SELECT_WIDTH-1:0] signed_row;
    logic                    sign;
    logic [FULL_WIDTH-1:0]   placed;

    always_comb begin
      selected = '0;
      if (one[j]) begin
        selected = single;
      end else if (two[j]) begin
        selected = double;
      end
    end

    assign signed_row = negative[j] ? ~selected : selected;
    assign sign       = signed_row[SELECT_WIDTH-1];

    if (j == 0) begin : g_first
      assign placed = FULL_WIDTH'({~sign, sign, sign, signed_row[SELECT_WIDTH-2:0]});
    end else begin : g_next
      logic [FULL_WIDTH-1:0] body;
      logic [FULL_WIDTH-1:0] correction;

      assign body       = FULL_WIDTH'({1'b1, ~sign, signed_row[SELECT_WIDTH-2:0]}) << (2 * j);
      assign correction = FULL_WIDTH'(negative[j-1]) << (2 * (j - 1));
      assign placed     = body | correction;
    end

    assign rows[j] = placed[WIDTH-1:0];
  end

endmodule
