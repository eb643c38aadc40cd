// ============================================================================
// hierarchy_pass.v
// Good case: hierarchy, buses, assigns and escaped names
// ============================================================================

module stage (clk, enable, d, q);
  input clk;
  input enable;
  input [1:0] d;
  output [1:0] q;
  wire clk;
  wire enable;
  wire [1:0] d;
  wire [1:0] q;
  wire gclk;
  wire \tree.leaf ;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .GCLK(gclk),
    .SE(1'b0)
  );
  BUFx2_ASAP7_75t_R \tree.buffer  (
    .A(gclk),
    .Y(\tree.leaf )
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[0]  (
    .CLK(\tree.leaf ),
    .D(d[0]),
    .QN(q[0])
  );
  SDFHx1_ASAP7_75t_L \q_reg[1]  (
    .CLK(gclk),
    .D(d[1]),
    .QN(q[1]),
    .SE(1'b0),
    .SI(d[0])
  );
endmodule

module hierarchy_pass (clk, enable, d, q, sync);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  output sync;
  wire clk;
  wire enable;
  wire [3:0] d;
  wire [3:0] q;
  wire sync;
  wire core_clk;
  wire [1:0] low;

  assign core_clk = clk;
  assign q[1:0] = low;
  stage \u_stage[0]  (
    .clk(core_clk),
    .enable(enable),
    .d(d[1:0]),
    .q(low)
  );
  stage \u_stage[1]  (
    .clk(clk),
    .enable(enable),
    .d({ d[3], d[2] }),
    .q(q[3:2])
  );
  DFFHQNx1_ASAP7_75t_SL sync_reg (
    .CLK(clk),
    .D(enable),
    .QN(sync)
  );
  NAND2xp5_ASAP7_75t_R u_nand_0 (.A(d[0]), .B(d[1]), .Y());
  NAND2xp5_ASAP7_75t_R u_nand_1 (.A(d[2]), .B(d[3]), .Y());
  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .raddr_in(7'h00)
  );
endmodule
