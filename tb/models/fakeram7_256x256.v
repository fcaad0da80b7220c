// Simulation model of the fakeram7_256x256 macro, a single-port memory that overwrites on write.
module fakeram7_256x256 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [255:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;

  reg [255:0] memory [0:255];

  // Contents start unknown. Read data is unknown after a write and after an edge without ce_in.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= {256{1'bx}};
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
