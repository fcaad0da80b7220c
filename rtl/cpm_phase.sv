// Vectoring rotator that measures the phase and magnitude of each first-path value.
module cpm_phase (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_en,
  input  logic        fp_valid,
  input  logic [4:0]  fp_antenna,
  input  logic        fp_measured,
  input  logic [11:0] fp_vi,
  input  logic [11:0] fp_vq,
  input  logic [3:0]  fp_exponent,
  input  logic        fp_last,
  output logic        ph_valid,
  output logic [4:0]  ph_antenna,
  output logic        ph_measured,
  output logic [15:0] ph_phase,
  output logic [15:0] ph_mag,
  output logic [3:0]  ph_exponent,
  output logic        ph_last,
  output logic        ph_busy
);

  localparam int STAGES = 7;

  function automatic logic [15:0] angle(input int step);
    case (step)
      0:       angle = 16'd8192;
      1:       angle = 16'd4836;
      2:       angle = 16'd2555;
      3:       angle = 16'd1297;
      4:       angle = 16'd651;
      5:       angle = 16'd326;
      6:       angle = 16'd163;
      7:       angle = 16'd81;
      8:       angle = 16'd41;
      9:       angle = 16'd20;
      10:      angle = 16'd10;
      11:      angle = 16'd5;
      12:      angle = 16'd3;
      default: angle = 16'd1;
    endcase
  endfunction

  // HALF-PLANE FOLD
  // This stage is loaded from the first-path pulse on the free-running clock, because that pulse is not
  // known a cycle ahead. Its load enable lets synthesis gate it on its own.
  logic               fold_valid;
  logic signed [15:0] fold_x;
  logic signed [15:0] fold_y;
  logic        [15:0] fold_z;
  logic        [4:0]  fold_antenna;
  logic               fold_measured;
  logic        [3:0]  fold_exponent;
  logic               fold_last;
  logic signed [15:0] vi_wide;
  logic signed [15:0] vq_wide;

  assign vi_wide = {{4{fp_vi[11]}}, fp_vi};
  assign vq_wide = {{4{fp_vq[11]}}, fp_vq};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= fp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fp_valid) begin
      fold_x <= fp_vi[11] ? -vi_wide : vi_wide;
      fold_y <= fp_vi[11] ? -vq_wide : vq_wide;
      fold_z <= fp_vi[11] ? 16'h8000 : 16'h0000;
      fold_antenna <= fp_antenna;
      fold_measured <= fp_measured;
      fold_exponent <= fp_exponent;
      fold_last <= fp_last;
    end
  end

  // CLOCK GATE
  logic               valid    [1:STAGES];
  logic signed [15:0] x        [1:STAGES];
  logic signed [15:0] y        [1:STAGES-1];
  logic        [15:0] z        [1:STAGES];
  logic        [4:0]  antenna  [1:STAGES];
  logic               measured [1:STAGES];
  logic        [3:0]  exponent [1:STAGES];
  logic               last     [1:STAGES];
  logic active;
  logic active_next;
  logic gclk;

  always_comb begin
    active_next = fp_valid | fold_valid;
    for (int k = 1; k < STAGES; k++) begin
      active_next = active_next | valid[k];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      active <= 1'b0;
    end else begin
      active <= active_next;
    end
  end

  cpm_clock_gate u_gate (
    .clk     (clk),
    .en      (active | core_rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // ROTATION
  // Each stage makes two iterations. Both updates of one iteration use the old x and y.
  logic               step_valid [1:STAGES];
  logic signed [15:0] step_x     [1:STAGES];
  logic signed [15:0] step_y     [1:STAGES];
  logic        [15:0] step_z     [1:STAGES];
  logic signed [15:0] mid_x      [1:STAGES];
  logic signed [15:0] mid_y      [1:STAGES];
  logic        [15:0] mid_z      [1:STAGES];
  logic signed [15:0] out_x      [1:STAGES];
  logic signed [15:0] out_y      [1:STAGES-1];
  logic        [15:0] out_z      [1:STAGES];

  always_comb begin
    step_valid[1] = fold_valid;
    step_x[1] = fold_x;
    step_y[1] = fold_y;
    step_z[1] = fold_z;
    for (int k = 2; k <= STAGES; k++) begin
      step_valid[k] = valid[k-1];
      step_x[k] = x[k-1];
      step_y[k] = y[k-1];
      step_z[k] = z[k-1];
    end
  end

  always_comb begin
    for (int k = 1; k <= STAGES; k++) begin
      if (!step_y[k][15]) begin
        mid_x[k] = step_x[k] + (step_y[k] >>> (2 * k - 2));
        mid_y[k] = step_y[k] - (step_x[k] >>> (2 * k - 2));
        mid_z[k] = step_z[k] + angle(2 * k - 2);
      end else begin
        mid_x[k] = step_x[k] - (step_y[k] >>> (2 * k - 2));
        mid_y[k] = step_y[k] + (step_x[k] >>> (2 * k - 2));
        mid_z[k] = step_z[k] - angle(2 * k - 2);
      end
      if (!mid_y[k][15]) begin
        out_x[k] = mid_x[k] + (mid_y[k] >>> (2 * k - 1));
        out_z[k] = mid_z[k] + angle(2 * k - 1);
      end else begin
        out_x[k] = mid_x[k] - (mid_y[k] >>> (2 * k - 1));
        out_z[k] = mid_z[k] - angle(2 * k - 1);
      end
    end
    // The last stage needs no y, since only the magnitude and the angle leave.
    for (int k = 1; k < STAGES; k++) begin
      if (!mid_y[k][15]) begin
        out_y[k] = mid_y[k] - (mid_x[k] >>> (2 * k - 1));
      end else begin
        out_y[k] = mid_y[k] + (mid_x[k] >>> (2 * k - 1));
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 1; k <= STAGES; k++) begin
      if (core_rst) begin
        valid[k] <= 1'b0;
      end else begin
        valid[k] <= step_valid[k];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (fold_valid) begin
      antenna[1] <= fold_antenna;
      measured[1] <= fold_measured;
      exponent[1] <= fold_exponent;
      last[1] <= fold_last;
    end
    for (int k = 2; k <= STAGES; k++) begin
      if (valid[k-1]) begin
        antenna[k] <= antenna[k-1];
        measured[k] <= measured[k-1];
        exponent[k] <= exponent[k-1];
        last[k] <= last[k-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 1; k <= STAGES; k++) begin
      if (step_valid[k]) begin
        x[k] <= out_x[k];
        z[k] <= out_z[k];
      end
    end
    for (int k = 1; k < STAGES; k++) begin
      if (step_valid[k]) begin
        y[k] <= out_y[k];
      end
    end
  end

  // OUTPUTS
  assign ph_valid = valid[STAGES];
  assign ph_antenna = antenna[STAGES];
  assign ph_measured = measured[STAGES];
  assign ph_phase = z[STAGES];
  assign ph_mag = x[STAGES];
  assign ph_exponent = exponent[STAGES];
  assign ph_last = last[STAGES];

  always_comb begin
    ph_busy = fold_valid;
    for (int k = 1; k <= STAGES; k++) begin
      ph_busy = ph_busy | valid[k];
    end
  end

  // INPUT SPACING
  // The tracker's memory slots rely on antennas arriving at least two cycles apart.
  assert property (@(posedge clk) disable iff (core_rst) fp_valid |=> !fp_valid);

endmodule
