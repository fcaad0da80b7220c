module archerfish_cpm (clk,
    scan_en,
    a,
    q);
 input clk;
 input scan_en;
 input a;
 output q;

 wire q0;
 wire q1;
 wire m_mask;
 wire m_address;
 wire m_clock;
 wire h3;
 wire s0;

 fakeregfile_128x64 \tracker.u_unwrap.u_macro  (.rdata_out({r1,
    r0}),
    .raddr_in({m_address,
    m0}),
    .wmask_in({m_mask,
    k0}),
    .wen_in(m_we),
    .rclk(m_clock),
    .wclk(clk));
 fakeram7_256x256 \history.banks[0].memory.macro  (.rd_out({d1,
    d0}),
    .wd_in({m_data,
    w0}),
    .clk(clk));
 SDFHx1_ASAP7_75t_R \tracker.entry$_DFF_P_  (.CLK(clk),
    .QN(q0),
    .D(r0),
    .SE(scan_en),
    .SI(s0));
 SDFHx1_ASAP7_75t_R \history.word$_DFF_P_  (.CLK(clk),
    .QN(q1),
    .D(d0),
    .SE(scan_en),
    .SI(q0));
 BUFx2_ASAP7_75t_R hold1 (.A(q0),
    .Y(m_mask));
 BUFx2_ASAP7_75t_R hold2 (.A(q0),
    .Y(m_address));
 BUFx2_ASAP7_75t_R hold3 (.A(clk),
    .Y(h3));
 BUFx2_ASAP7_75t_R hold4 (.A(h3),
    .Y(m_clock));
 BUFx2_ASAP7_75t_R hold5 (.A(q1),
    .Y(m_data));
 BUFx2_ASAP7_75t_R hold6 (.A(a),
    .Y(s0));
 AND2x2_ASAP7_75t_R gate (.A(q1),
    .B(a),
    .Y(q));
endmodule
