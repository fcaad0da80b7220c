// Bad copy of the fakeregfile_128x64 model in which mask bit 3 works the wrong way round.
module fakeregfile_128x64 (rclk, ren_in, raddr_in, rdata_out, wclk, wen_in, waddr_in, wdata_in, wmask_in);
  input rclk;
  input ren_in;
  input [6:0] raddr_in;
  output reg [63:0] rdata_out;
  input wclk;
  input wen_in;
  input [6:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;

  reg [63:0] memory [0:127];
  wire [63:0] mask = wmask_in ^ 64'h8;

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~mask) | (wdata_in & mask);
    end
  end

endmodule
