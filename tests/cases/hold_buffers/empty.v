module archerfish_cpm (clk);
 input clk;
endmodule
