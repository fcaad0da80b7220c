module vt_mix_bad (a, b, y);
  input [3:0] a;
  input [3:0] b;
  output [4:0] y;
  wire [3:0] n;

  NAND2xp5_ASAP7_75t_SL u_nand0 (.A(a[0]), .B(b[0]), .Y(n[0]));
  NAND2xp5_ASAP7_75t_SL u_nand1 (.A(a[1]), .B(b[1]), .Y(n[1]));
  NAND2xp5_ASAP7_75t_SL u_nand2 (.A(a[2]), .B(b[2]), .Y(n[2]));
  NAND2xp5_ASAP7_75t_L u_nand3 (.A(a[3]), .B(b[3]), .Y(n[3]));
  INVx1_ASAP7_75t_L u_inv0 (.A(n[0]), .Y(y[0]));
  INVx1_ASAP7_75t_L u_inv1 (.A(n[1]), .Y(y[1]));
  INVx1_ASAP7_75t_R u_inv2 (.A(n[2]), .Y(y[2]));
  INVx1_ASAP7_75t_R u_inv3 (.A(n[3]), .Y(y[3]));
  AND2x2_ASAP7_75t_R u_and (.A(a[0]), .B(a[1]), .Y(y[4]));
  BUFx2_ASAP7_75t_L u_spare (.A(b[0]), .Y());
  FILLERxp5_ASAP7_75t_R u_fill0 ();
  FILLERxp5_ASAP7_75t_R u_fill1 ();
  DECAPx1_ASAP7_75t_R u_decap ();
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
