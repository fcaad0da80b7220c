// Two-stage register fan-out of the calibrated stream from the corner of the L to the lanes.
module cpm_broadcast #(
  parameter int LANES = 10
) (
  input  logic                   clk,
  input  logic                   core_rst,
  input  logic                   test_en,
  input  logic                   search_run,
  input  logic                   in_valid,
  input  logic [15:0]            in_i,
  input  logic [15:0]            in_q,
  input  logic                   in_start,
  input  logic                   in_end,
  input  logic [2:0]             pass,
  input  logic [15:0]            step,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][15:0] lane_i,
  output logic [LANES-1:0][15:0] lane_q,
  output logic [LANES-1:0]       lane_start,
  output logic [LANES-1:0]       lane_end,
  output logic [LANES-1:0][2:0]  lane_pass,
  output logic [LANES-1:0][15:0] lane_step
);

  localparam int GROUPS = (LANES + 3) / 4;

  // UNIT CLOCK
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= search_run;
    end
  end

  cpm_clock_gate broadcast_gate (
    .clk(clk),
    .en(gate_enable | core_rst),
    .test_en(test_en),
    .gclk(gated_clk)
  );

  // CORNER STAGE
  // The pass and step only change between passes, when no point is in flight, so they load only then.
  logic        corner_valid;
  logic [15:0] corner_i;
  logic [15:0] corner_q;
  logic        corner_start;
  logic        corner_end;
  logic [2:0]  corner_pass;
  logic [15:0] corner_step;

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      corner_valid <= 1'b0;
    end else begin
      corner_valid <= in_valid;
    end
    if (in_valid) begin
      corner_i <= in_i;
      corner_q <= in_q;
      corner_start <= in_start;
      corner_end <= in_end;
    end else begin
      corner_pass <= pass;
      corner_step <= step;
    end
  end

  // GROUP STAGE
  // One copy per group of at most four lanes. The copies are equal on purpose, so that placement can put
  // each one beside its own lanes.
  logic        group_valid [GROUPS];
  logic [15:0] group_i [GROUPS];
  logic [15:0] group_q [GROUPS];
  logic        group_start [GROUPS];
  logic        group_end [GROUPS];
  logic [2:0]  group_pass [GROUPS];
  logic [15:0] group_step [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : groups
    always_ff @(posedge gated_clk) begin
      if (core_rst) begin
        group_valid[group] <= 1'b0;
      end else begin
        group_valid[group] <= corner_valid;
      end
      if (corner_valid) begin
        group_i[group] <= corner_i;
        group_q[group] <= corner_q;
        group_start[group] <= corner_start;
        group_end[group] <= corner_end;
      end else begin
        group_pass[group] <= corner_pass;
        group_step[group] <= corner_step;
      end
    end
  end

  // LANE OUTPUTS
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = group_valid[lane / 4];
      lane_i[lane] = group_i[lane / 4];
      lane_q[lane] = group_q[lane / 4];
      lane_start[lane] = group_start[lane / 4];
      lane_end[lane] = group_end[lane / 4];
      lane_pass[lane] = group_pass[lane / 4];
      lane_step[lane] = group_step[lane / 4];
    end
  end

  // CHECKS
  // The gate opens only in the cycle after a search cycle, never straight out of a reset.
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) gate_enable |-> $past(search_run && !core_rst));

endmodule
