module archerfish_cpm (clk,
    scan_en,
    a,
    b,
    q);
 input clk;
 input scan_en;
 input a;
 input b;
 output q;

 wire q0;
 wire q1;
 wire d1;
 wire h2;
 wire h4;
 wire h5;
 wire h6;
 wire m_ce;
 wire s0;

 fakeram7_128x64 \tracker.memories[0].memory.macro  (.rd_out({r1,
    r0}),
    .addr_in({m1,
    m0}),
    .ce_in(m_ce),
    .clk(clk));
 SDFHx1_ASAP7_75t_R \lanes[0].stage$_DFF_P_  (.CLK(clk),
    .QN(q0),
    .D(h6),
    .SE(scan_en),
    .SI(s0));
 SDFHx1_ASAP7_75t_R \profile.word$_DFF_P_  (.CLK(clk),
    .QN(q1),
    .D(d1),
    .SE(scan_en),
    .SI(h6));
 BUFx2_ASAP7_75t_R hold1 (.A(q0),
    .Y(m_ce));
 BUFx2_ASAP7_75t_R hold2 (.A(a),
    .Y(h2));
 BUFx2_ASAP7_75t_R hold3 (.A(h2),
    .Y(s0));
 BUFx2_ASAP7_75t_R hold4 (.A(b),
    .Y(h4));
 INVx1_ASAP7_75t_R inverter (.A(h4),
    .Y(d1));
 BUFx2_ASAP7_75t_R hold5 (.A(q1),
    .Y(h5));
 AND2x2_ASAP7_75t_R gate (.A(h5),
    .B(a),
    .Y(q));
 BUFx2_ASAP7_75t_R hold6 (.A(q0),
    .Y(h6));
endmodule
