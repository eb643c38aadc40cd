// ============================================================================
// footprint_start.sv
// First probe position for one plane and axis
// ============================================================================

module footprint_start (
  input  logic [23:0] centre,
  input  logic [23:0] delta,
  input  logic [3:0]  steps_back,
  input  logic [2:0]  steps_ones,
  output logic [23:0] start
);

  // One 3:2 carry-save level on 24-bit rows, returns {carry, sum}
  function automatic logic [47:0] compress(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [22:0] majority;
    majority = (a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]);
    return {majority, 1'b0, a ^ b ^ c};
  endfunction

  // start = centre - (N - 1) * delta. Each set bit i of N - 1 adds
  // ~(delta << i) + 1, and the ones are counted in the stage before. The
  // six rows go through three carry-save levels before the one add.
  logic [3:0][23:0] back;
  logic [1:0][23:0] first;
  logic [1:0][23:0] second;
  logic [1:0][23:0] third;
  logic [1:0][23:0] last;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_row
    assign back[bit_index] = steps_back[bit_index] ? ~(delta << bit_index) : 24'd0;
  end

  assign first  = compress(centre, {21'd0, steps_ones}, back[0]);
  assign second = compress(back[1], back[2], back[3]);
  assign third  = compress(first[0], first[1], second[0]);
  assign last   = compress(third[0], third[1], second[1]);

  assign start = last[0] + last[1];

endmodule
