// Four-state bench that holds every control output known once reset has acted.
`timescale 1ps / 1ps
module xprop_tb;

  localparam int CORE_HALF_PS = 333;
  localparam int RESET_CYCLES = 8;
  localparam int ACTED_CYCLES = 4;
  localparam int RUN_CYCLES = 600;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic est_valid;
  logic est_ready;
  logic [63:0] est_data;
  logic [4:0] est_antenna;
  logic [7:0] est_symbol;
  logic rpt_valid;
  logic rpt_ready;
  logic [63:0] rpt_data;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_irq;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  archerfish_cpm dut (.*);

  // CLOCKS
  // axi_clk is clk divided by two, with its rising edges on clk's rising edges.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #CORE_HALF_PS clk = 1'b1;
      axi_clk = !axi_clk;
      #CORE_HALF_PS clk = 1'b0;
    end
  end

  // INPUTS
  // Handshake inputs are idle, and every data input stays unknown, which no control output may depend on.
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    est_valid = 1'b0;
    est_data = 'x;
    est_antenna = 'x;
    est_symbol = 'x;
    rpt_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wvalid = 1'b0;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    axi_rready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
  end

  // CHECKS
  int core_cycles = 0;
  int axi_cycles = 0;
  int unknowns = 0;
  string first_unknown = "";

  task automatic note_unknown(input string name, input logic value);
    if ($isunknown(value)) begin
      if (unknowns == 0) first_unknown = $sformatf("%s is unknown at %0t ps", name, $time);
      unknowns++;
    end
  endtask

  always @(negedge clk) begin
    core_cycles++;
    if (core_cycles > ACTED_CYCLES) begin
      note_unknown("est_ready", est_ready);
      note_unknown("rpt_valid", rpt_valid);
    end
  end

  always @(negedge axi_clk) begin
    axi_cycles++;
    if (axi_cycles > ACTED_CYCLES) begin
      note_unknown("axi_awready", axi_awready);
      note_unknown("axi_wready", axi_wready);
      note_unknown("axi_arready", axi_arready);
      note_unknown("axi_bvalid", axi_bvalid);
      note_unknown("axi_rvalid", axi_rvalid);
      note_unknown("axi_irq", axi_irq);
    end
  end

  // SEQUENCE
  initial begin
    repeat (2 * RESET_CYCLES) @(posedge axi_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    #1;
    $display("FIGURE xprop_core_cycles %0d", core_cycles);
    $display("FIGURE xprop_unknown_samples %0d", unknowns);
    if (unknowns == 0) begin
      $display("CHECK xprop PASS");
    end else begin
      $display("CHECK xprop FAIL: %s", first_unknown);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
