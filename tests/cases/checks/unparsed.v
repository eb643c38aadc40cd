// ============================================================================
// unparsed.v
// Bad case: a behavioural statement in a netlist
// ============================================================================

module unparsed (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk;
  wire d;
  reg q;

  always @(posedge clk) q <= d;
endmodule
