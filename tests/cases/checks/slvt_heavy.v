// ============================================================================
// slvt_heavy.v
// Bad case: three of five logic cells are SLVT
// ============================================================================

module slvt_heavy (clk, enable, a, b, q);
  input clk;
  input enable;
  input a;
  input b;
  output q;
  wire clk;
  wire enable;
  wire a;
  wire b;
  wire q;
  wire gated_clk;
  wire sum;
  wire inverted;
  wire buffered;

  ICGx1_ASAP7_75t_R u_gate (
    .CLK(clk),
    .ENA(enable),
    .GCLK(gated_clk),
    .SE(1'b0)
  );
  XOR2xp5_ASAP7_75t_SL u_sum (
    .A(a),
    .B(b),
    .Y(sum)
  );
  INVx1_ASAP7_75t_SL u_invert (
    .A(sum),
    .Y(inverted)
  );
  BUFx2_ASAP7_75t_SL u_buffer (
    .A(inverted),
    .Y(buffered)
  );
  DFFHQNx1_ASAP7_75t_R q_reg (
    .CLK(gated_clk),
    .D(buffered),
    .QN(q)
  );
  TAPCELL_ASAP7_75t_R tap_0 ();
  FILLERxp5_ASAP7_75t_R fill_0 ();
endmodule
