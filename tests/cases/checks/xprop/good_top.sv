// Stand-in top whose control outputs all settle in reset.
module archerfish_cpm #(parameter int LANES = 10) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        est_valid,
  output logic        est_ready,
  input  logic [63:0] est_data,
  input  logic [4:0]  est_antenna,
  input  logic [7:0]  est_symbol,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic core_stage1;
  logic core_stage2;
  logic axi_stage1;
  logic axi_stage2;
  logic core_reset;
  logic axi_reset;
  logic ready_q;
  logic bvalid_q;

  always_ff @(posedge clk) begin
    core_stage1 <= !rst_n;
    core_stage2 <= core_stage1;
  end
  always_ff @(posedge axi_clk) begin
    axi_stage1 <= !axi_rst_n;
    axi_stage2 <= axi_stage1;
  end
  assign core_reset = core_stage2;
  assign axi_reset = axi_stage2;

  always_ff @(posedge clk) begin
    if (core_reset) ready_q <= 1'b0;
    else ready_q <= 1'b1;
  end
  always_ff @(posedge axi_clk) begin
    if (axi_reset) bvalid_q <= 1'b0;
    else bvalid_q <= bvalid_q & !axi_bready;
  end

  assign est_ready = ready_q & !core_reset;
  assign rpt_valid = 1'b0;
  assign rpt_data = '0;
  assign axi_awready = !axi_reset;
  assign axi_wready = !axi_reset;
  assign axi_arready = !axi_reset;
  assign axi_bvalid = bvalid_q & !axi_reset;
  assign axi_bresp = '0;
  assign axi_rvalid = 1'b0;
  assign axi_rdata = '0;
  assign axi_rresp = '0;
  assign axi_irq = 1'b0;
  assign scan_out = '0;

endmodule
