// Simulation model of the fakeregfile_128x64 macro, a register file with a read port and a masked write port.
// The model follows the macro's LEF and Liberty views, whose read and write ports are separate, and not the
// kit's Verilog view, which shows a single port. A mask bit of 1 writes its data bit.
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

  // The read-during-write check starts once the read port has been idle for 16 edges, as it is through a
  // reset and the sweep after it. The flops that drive both ports hold their start values until reset acts,
  // and a gate-level run from all ones gives them equal addresses with both enables high.
  integer idle_reads = 0;
  wire armed = (idle_reads >= 16);

  // Last edge of each port
  time read_time = 0;
  time write_time = 0;
  reg read_enable = 1'b0;
  reg write_enable = 1'b0;
  reg [6:0] read_address = 7'd0;
  reg [6:0] write_address = 7'd0;

  // READ PORT
  // Contents start unknown. Read data is unknown after an edge without ren_in.
  always @(posedge rclk) begin
    if (idle_reads < 16) begin
      idle_reads = (ren_in === 1'b0) ? idle_reads + 1 : 0;
    end
    read_time = $time;
    read_enable = ren_in;
    read_address = raddr_in;
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
    if (armed && ren_in && write_enable && write_time == $time && write_address == raddr_in) begin
      collision();
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    write_time = $time;
    write_enable = wen_in;
    write_address = waddr_in;
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    if (armed && wen_in && read_enable && read_time == $time && read_address == waddr_in) begin
      collision();
    end
  end

  // READ DURING WRITE
  // The Liberty view gives no read-during-write behaviour. The two clock pins may be one net, so each port
  // compares its edge with the other's last edge, whichever of the two runs first.
  task collision;
    begin
      $error("fakeregfile_128x64: read and write of entry %0d on one edge", read_address);
      rdata_out <= {64{1'bx}};
    end
  endtask

endmodule
