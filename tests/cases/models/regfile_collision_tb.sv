// Bench of the register file model alone, with a read and a write of one entry on one edge under +collide.
`timescale 1ns / 1ps
module regfile_collision_tb;

  logic clk = 1'b0;
  logic ren_in = 1'b0;
  logic [6:0] raddr_in = '0;
  logic [63:0] rdata_out;
  logic wen_in = 1'b0;
  logic [6:0] waddr_in = '0;
  logic [63:0] wdata_in = '0;
  logic [63:0] wmask_in = '0;
  bit failed = 1'b0;

  // Both clock pins on one net, as in the tracker
  fakeregfile_128x64 memory (
    .rclk(clk), .ren_in(ren_in), .raddr_in(raddr_in), .rdata_out(rdata_out),
    .wclk(clk), .wen_in(wen_in), .waddr_in(waddr_in), .wdata_in(wdata_in), .wmask_in(wmask_in)
  );

  always #1 clk = ~clk;

  task automatic edge_with(input bit read, input logic [6:0] read_address, input bit write,
                           input logic [6:0] write_address, input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    ren_in = read;
    raddr_in = read_address;
    wen_in = write;
    waddr_in = write_address;
    wdata_in = data;
    wmask_in = mask;
    @(posedge clk);
    #0.1;
  endtask

  task automatic expect_read(input logic [63:0] expected, input string what);
    if (rdata_out !== expected) begin
      $display("BENCH FAIL: %s reads %016h, expected %016h", what, rdata_out, expected);
      failed = 1'b1;
    end
  endtask

  initial begin
    // idle read port, as after a reset
    repeat (16)
      edge_with(1'b0, 7'd0, 1'b0, 7'd0, '0, '0);

    // full and masked writes
    edge_with(1'b0, 7'd0, 1'b1, 7'd5, 64'h0123_4567_89ab_cdef, '1);
    edge_with(1'b0, 7'd0, 1'b1, 7'd6, 64'hffff_0000_ffff_0000, '1);
    edge_with(1'b1, 7'd5, 1'b0, 7'd0, '0, '0);
    expect_read(64'h0123_4567_89ab_cdef, "entry 5 after a full write");
    edge_with(1'b0, 7'd0, 1'b1, 7'd5, 64'h5555_5555_5555_5555, 64'h0000_0000_ffff_0000);
    edge_with(1'b1, 7'd5, 1'b0, 7'd0, '0, '0);
    expect_read(64'h0123_4567_5555_cdef, "entry 5 after a write of bits 31:16");

    // no read enable
    edge_with(1'b0, 7'd5, 1'b0, 7'd0, '0, '0);
    expect_read({64{1'bx}}, "an edge without ren_in");

    // read and write of different entries on one edge
    edge_with(1'b1, 7'd6, 1'b1, 7'd5, 64'h0, '1);
    expect_read(64'hffff_0000_ffff_0000, "entry 6 while entry 5 is written");

    // read and write of one entry on one edge
    if ($test$plusargs("collide")) begin
      edge_with(1'b1, 7'd6, 1'b1, 7'd6, 64'h0, '1);
      expect_read({64{1'bx}}, "entry 6 while it is written");
    end

    edge_with(1'b0, 7'd0, 1'b0, 7'd0, '0, '0);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
