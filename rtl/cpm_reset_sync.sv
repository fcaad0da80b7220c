// Two-stage reset synchronizer with a test-mode bypass.
module cpm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Both edges of the raw reset are sampled, so the internal reset only ever changes just after a clock
  // edge and every synchronous reset in the domain resolves on the same edge.
  always_ff @(posedge clk) begin
    stage1 <= !rst_n;
    stage2 <= stage1;
  end

  assign rst = test_mode ? !rst_n : stage2;

endmodule
