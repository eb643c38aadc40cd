// ============================================================================
// ungated_flops.v
// Bad case: two of four flops miss the clock gate
// ============================================================================

module ungated_flops (clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire clk;
  wire enable;
  wire [3:0] d;
  wire [3:0] q;
  wire \gate.gclk ;
  wire clk_buffered;
  wire clk_anded;
  wire gclk_inverted;

  ICGx1_ASAP7_75t_R \gate.u_icg  (
    .CLK(clk),
    .ENA(enable),
    .GCLK(\gate.gclk ),
    .SE(1'b0)
  );
  INVx1_ASAP7_75t_R gclk_invert (
    .A(\gate.gclk ),
    .Y(gclk_inverted)
  );
  BUFx2_ASAP7_75t_R clk_buffer (
    .A(clk),
    .Y(clk_buffered)
  );
  AND2x2_ASAP7_75t_R clk_and (
    .A(clk),
    .B(enable),
    .Y(clk_anded)
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[0]  (
    .CLK(\gate.gclk ),
    .D(d[0]),
    .QN(q[0])
  );
  DFFLQNx1_ASAP7_75t_R \q_reg[1]  (
    .CLK(gclk_inverted),
    .D(d[1]),
    .QN(q[1])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[2]  (
    .CLK(clk_buffered),
    .D(d[2]),
    .QN(q[2])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[3]  (
    .CLK(clk_anded),
    .D(d[3]),
    .QN(q[3])
  );
endmodule
