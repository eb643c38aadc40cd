// ============================================================================
// filter_carry_save.sv
// Carry-save reduction of addend rows
// ============================================================================

module filter_carry_save #(
  parameter int ROWS    = 3,
  parameter int WIDTH   = 16,
  parameter int OUTPUTS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  // --------------------------------------------------------------------------
  // Level plan
  // --------------------------------------------------------------------------

  // Every level packs each full group of three rows into a sum and a carry
  // row and passes the remaining rows on. The sum is modulo 2^WIDTH.
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > OUTPUTS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // --------------------------------------------------------------------------
  // Levels
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] tree [LEVELS+1][ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign tree[0][r] = rows[r];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int INPUTS = rows_at(l);
    localparam int GROUPS = INPUTS / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a        = tree[l][3*g];
      assign b        = tree[l][3*g+1];
      assign c        = tree[l][3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);

      assign tree[l+1][2*g]   = a ^ b ^ c;
      assign tree[l+1][2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < INPUTS; r++) begin : g_pass
      assign tree[l+1][r-GROUPS] = tree[l][r];
    end

    for (genvar r = INPUTS - GROUPS; r < ROWS; r++) begin : g_unused
      assign tree[l+1][r] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  for (genvar r = 0; r < OUTPUTS; r++) begin : g_output
    if (r < rows_at(LEVELS)) begin : g_row
      assign reduced[r] = tree[LEVELS][r];
    end else begin : g_zero
      assign reduced[r] = '0;
    end
  end

endmodule
