// Bad copy of the fakeram7_256x256 model that loses the tenth write each instance takes.
module fakeram7_256x256 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [255:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;

  reg [255:0] memory [0:255];
  integer writes = 0;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        writes = writes + 1;
        if (writes != 10) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= {256{1'bx}};
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
