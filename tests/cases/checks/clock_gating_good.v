module clock_gating_good (clk, en, d, q);
  input clk;
  input en;
  input [9:0] d;
  output [9:0] q;
  wire gclk;
  wire gclk_buf;

  ICGx1_ASAP7_75t_R u_gate (.GCLK(gclk), .ENA(en), .SE(1'b0), .CLK(clk));
  BUFx2_ASAP7_75t_R u_clock_buffer (.A(gclk), .Y(gclk_buf));
  DFFHQNx1_ASAP7_75t_R r0 (.QN(q[0]), .D(d[0]), .CLK(gclk_buf));
  DFFHQNx1_ASAP7_75t_R r1 (.QN(q[1]), .D(d[1]), .CLK(gclk_buf));
  DFFHQNx1_ASAP7_75t_R r2 (.QN(q[2]), .D(d[2]), .CLK(gclk_buf));
  DFFHQNx1_ASAP7_75t_R r3 (.QN(q[3]), .D(d[3]), .CLK(gclk_buf));
  DFFHQNx1_ASAP7_75t_R r4 (.QN(q[4]), .D(d[4]), .CLK(gclk_buf));
  DFFHQNx1_ASAP7_75t_R r5 (.QN(q[5]), .D(d[5]), .CLK(gclk_buf));
  DFFHQNx1_ASAP7_75t_R r6 (.QN(q[6]), .D(d[6]), .CLK(gclk_buf));
  DFFHQNx1_ASAP7_75t_R r7 (.QN(q[7]), .D(d[7]), .CLK(gclk_buf));
  DFFHQNx1_ASAP7_75t_R r8 (.QN(q[8]), .D(d[8]), .CLK(gclk_buf));
  DFFHQNx1_ASAP7_75t_R r9 (.QN(q[9]), .D(d[9]), .CLK(clk));
endmodule
