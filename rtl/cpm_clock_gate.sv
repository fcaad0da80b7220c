// Unit clock gate on the kit's integrated clock-gating cell.
module cpm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R gate (
    .GCLK(gated_clk),
    .ENA(enable),
    .SE(test_en),
    .CLK(clk)
  );

endmodule
