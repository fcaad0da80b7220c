// One correlation lane: phasor generator and complex multiply-accumulate for one delay hypothesis.
module cpm_lane #(
  parameter int LANES = 10,
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_en,
  input  logic        search_run,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_start,
  input  logic        in_end,
  input  logic [2:0]  pass,
  input  logic [15:0] step,
  output logic        result_valid,
  output logic [9:0]  result_i,
  output logic [9:0]  result_q
);

  // S[i] = round(32767 * sin(pi/2 * (i + 0.5) / 256))
  localparam logic [14:0] SINE [256] = '{
    15'd101, 15'd302, 15'd503, 15'd704, 15'd905, 15'd1106, 15'd1307, 15'd1507,
    15'd1708, 15'd1909, 15'd2110, 15'd2310, 15'd2511, 15'd2711, 15'd2911, 15'd3112,
    15'd3312, 15'd3512, 15'd3712, 15'd3911, 15'd4111, 15'd4310, 15'd4509, 15'd4708,
    15'd4907, 15'd5106, 15'd5305, 15'd5503, 15'd5701, 15'd5899, 15'd6096, 15'd6294,
    15'd6491, 15'd6688, 15'd6885, 15'd7081, 15'd7277, 15'd7473, 15'd7669, 15'd7864,
    15'd8059, 15'd8254, 15'd8448, 15'd8642, 15'd8836, 15'd9030, 15'd9223, 15'd9416,
    15'd9608, 15'd9800, 15'd9992, 15'd10183, 15'd10374, 15'd10564, 15'd10754, 15'd10944,
    15'd11133, 15'd11322, 15'd11511, 15'd11699, 15'd11886, 15'd12074, 15'd12260, 15'd12446,
    15'd12632, 15'd12817, 15'd13002, 15'd13187, 15'd13370, 15'd13554, 15'd13736, 15'd13919,
    15'd14101, 15'd14282, 15'd14462, 15'd14643, 15'd14822, 15'd15001, 15'd15180, 15'd15358,
    15'd15535, 15'd15712, 15'd15888, 15'd16063, 15'd16238, 15'd16413, 15'd16586, 15'd16759,
    15'd16932, 15'd17104, 15'd17275, 15'd17445, 15'd17615, 15'd17784, 15'd17953, 15'd18121,
    15'd18288, 15'd18454, 15'd18620, 15'd18785, 15'd18950, 15'd19113, 15'd19276, 15'd19438,
    15'd19600, 15'd19761, 15'd19921, 15'd20080, 15'd20238, 15'd20396, 15'd20553, 15'd20709,
    15'd20865, 15'd21019, 15'd21173, 15'd21326, 15'd21479, 15'd21630, 15'd21781, 15'd21930,
    15'd22079, 15'd22227, 15'd22375, 15'd22521, 15'd22667, 15'd22812, 15'd22956, 15'd23099,
    15'd23241, 15'd23382, 15'd23522, 15'd23662, 15'd23801, 15'd23938, 15'd24075, 15'd24211,
    15'd24346, 15'd24480, 15'd24613, 15'd24746, 15'd24877, 15'd25007, 15'd25137, 15'd25265,
    15'd25393, 15'd25519, 15'd25645, 15'd25770, 15'd25893, 15'd26016, 15'd26138, 15'd26259,
    15'd26378, 15'd26497, 15'd26615, 15'd26732, 15'd26848, 15'd26962, 15'd27076, 15'd27189,
    15'd27300, 15'd27411, 15'd27521, 15'd27629, 15'd27737, 15'd27843, 15'd27949, 15'd28053,
    15'd28157, 15'd28259, 15'd28360, 15'd28460, 15'd28560, 15'd28658, 15'd28755, 15'd28850,
    15'd28945, 15'd29039, 15'd29131, 15'd29223, 15'd29313, 15'd29403, 15'd29491, 15'd29578,
    15'd29664, 15'd29749, 15'd29832, 15'd29915, 15'd29997, 15'd30077, 15'd30156, 15'd30234,
    15'd30311, 15'd30387, 15'd30462, 15'd30535, 15'd30607, 15'd30679, 15'd30749, 15'd30818,
    15'd30885, 15'd30952, 15'd31017, 15'd31082, 15'd31145, 15'd31206, 15'd31267, 15'd31327,
    15'd31385, 15'd31442, 15'd31498, 15'd31553, 15'd31607, 15'd31659, 15'd31710, 15'd31760,
    15'd31809, 15'd31857, 15'd31903, 15'd31949, 15'd31993, 15'd32036, 15'd32077, 15'd32118,
    15'd32157, 15'd32195, 15'd32232, 15'd32267, 15'd32302, 15'd32335, 15'd32367, 15'd32397,
    15'd32427, 15'd32455, 15'd32482, 15'd32508, 15'd32533, 15'd32556, 15'd32578, 15'd32599,
    15'd32619, 15'd32637, 15'd32655, 15'd32671, 15'd32685, 15'd32699, 15'd32711, 15'd32722,
    15'd32732, 15'd32741, 15'd32748, 15'd32755, 15'd32759, 15'd32763, 15'd32766, 15'd32767
  };

  function automatic logic [9:0] saturate10(input logic signed [10:0] value);
    if (value > 11'sd511) begin
      return 10'h1ff;
    end
    if (value < -11'sd512) begin
      return 10'h200;
    end
    return value[9:0];
  endfunction

  // LANE CLOCK
  logic [6:0] hypothesis;
  logic       gate_enable;
  logic       gated_clk;

  assign hypothesis = 7'(pass) * 7'(LANES) + 7'(INDEX);

  // A lane whose hypothesis is 24 or more in this pass keeps its gate closed.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= search_run && (hypothesis < 7'd24);
    end
  end

  // The lane clock runs only while the lane has work or the reset is in force.
  assert property (@(posedge gated_clk) $isunknown(core_rst) || core_rst || gate_enable || test_en);

  cpm_clock_gate lane_gate (
    .clk(clk),
    .en(gate_enable | core_rst),
    .test_en(test_en),
    .gclk(gated_clk)
  );

  // PHASE INCREMENT
  logic [4:0]  delay;
  logic [15:0] increment;

  always_ff @(posedge gated_clk) begin
    delay <= hypothesis[4:0];
    increment <= 16'(delay * step);
  end

  // INPUT REGISTER
  logic        input_valid;
  logic [15:0] input_i;
  logic [15:0] input_q;
  logic        input_start;
  logic        input_end;

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
    if (in_valid) begin
      input_i <= in_i;
      input_q <= in_q;
      input_start <= in_start;
      input_end <= in_end;
    end
  end

  // PHASE ACCUMULATOR
  logic               phase_valid;
  logic [15:0]        phase;
  logic signed [15:0] phase_i;
  logic signed [15:0] phase_q;
  logic               phase_start;
  logic               phase_end;

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= input_valid;
    end
    if (input_valid) begin
      phase <= input_start ? 16'd0 : phase + increment;
      phase_i <= input_i;
      phase_q <= input_q;
      phase_start <= input_start;
      phase_end <= input_end;
    end
  end

  // QUARTER-WAVE TABLE
  // The table gives magnitudes. The quadrant's signs are applied to the data instead, in parallel with
  // the lookup, so that the multipliers take an unsigned 15-bit phasor.
  logic [1:0]         quadrant;
  logic [7:0]         table_index;
  logic [7:0]         sin_index;
  logic [7:0]         cos_index;
  logic               sin_negative;
  logic               cos_negative;
  logic               table_valid;
  logic [14:0]        table_sin;
  logic [14:0]        table_cos;
  logic signed [16:0] i_by_cos;  // sign(cos) * I
  logic signed [16:0] q_by_sin;  // sign(sin) * Q
  logic signed [16:0] i_by_sin;  // sign(sin) * I
  logic signed [16:0] q_by_cos;  // sign(cos) * Q
  logic               table_start;
  logic               table_end;

  assign quadrant = phase[15:14];
  assign table_index = phase[13:6];
  assign sin_index = quadrant[0] ? ~table_index : table_index;
  assign cos_index = quadrant[0] ? table_index : ~table_index;
  assign sin_negative = quadrant[1];
  assign cos_negative = quadrant[1] ^ quadrant[0];

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= phase_valid;
    end
    if (phase_valid) begin
      table_sin <= SINE[sin_index];
      table_cos <= SINE[cos_index];
      i_by_cos <= cos_negative ? -17'(phase_i) : 17'(phase_i);
      q_by_sin <= sin_negative ? -17'(phase_q) : 17'(phase_q);
      i_by_sin <= sin_negative ? -17'(phase_i) : 17'(phase_i);
      q_by_cos <= cos_negative ? -17'(phase_q) : 17'(phase_q);
      table_start <= phase_start;
      table_end <= phase_end;
    end
  end

  // MULTIPLY, FIRST STAGE
  // Each product is split into 3-bit slices of the phasor magnitude. This stage forms the real and
  // imaginary sums for each slice, and the next stage weights them and adds them into the accumulator.
  localparam int SLICE = 3;
  localparam int SLICES = 5;

  logic [SLICE*SLICES-1:0] cos_wide;
  logic [SLICE*SLICES-1:0] sin_wide;
  logic signed [SLICE:0]   cos_slice [SLICES];
  logic signed [SLICE:0]   sin_slice [SLICES];
  logic                    partial_valid;
  logic signed [21:0]      partial_i [SLICES];
  logic signed [21:0]      partial_q [SLICES];
  logic                    partial_start;
  logic                    partial_end;

  assign cos_wide = (SLICE*SLICES)'(table_cos);
  assign sin_wide = (SLICE*SLICES)'(table_sin);

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      cos_slice[slice] = signed'({1'b0, cos_wide[SLICE*slice +: SLICE]});
      sin_slice[slice] = signed'({1'b0, sin_wide[SLICE*slice +: SLICE]});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= table_valid;
    end
    if (table_valid) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        partial_i[slice] <= 22'(i_by_cos * cos_slice[slice]) - 22'(q_by_sin * sin_slice[slice]);
        partial_q[slice] <= 22'(i_by_sin * sin_slice[slice]) + 22'(q_by_cos * cos_slice[slice]);
      end
      partial_start <= table_start;
      partial_end <= table_end;
    end
  end

  // MULTIPLY, SECOND STAGE, AND ACCUMULATE
  // The accumulators are kept as sum and carry words, so this stage is four rows of full adders over the
  // five weighted slice sums and the two accumulator words, and the carry-propagate addition happens once
  // per antenna, at the hand-over. The accumulator words enter at the second row, behind their clear.
  logic [40:0] term_i [SLICES];
  logic [40:0] term_q [SLICES];
  logic [40:0] held_i [2];
  logic [40:0] held_q [2];
  logic [40:0] row_i [8];
  logic [40:0] row_q [8];
  logic        sum_valid;
  logic [40:0] sum_i;
  logic [40:0] carry_i;
  logic [40:0] sum_q;
  logic [40:0] carry_q;
  logic        sum_end;

  function automatic logic [40:0] full_sum(input logic [40:0] a, input logic [40:0] b, input logic [40:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [40:0] full_carry(input logic [40:0] a, input logic [40:0] b, input logic [40:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      term_i[slice] = 41'(partial_i[slice]) << (SLICE * slice);
      term_q[slice] = 41'(partial_q[slice]) << (SLICE * slice);
    end
    held_i[0] = partial_start ? 41'd0 : sum_i;
    held_i[1] = partial_start ? 41'd0 : carry_i;
    held_q[0] = partial_start ? 41'd0 : sum_q;
    held_q[1] = partial_start ? 41'd0 : carry_q;
    row_i[0] = full_sum(term_i[0], term_i[1], term_i[2]);
    row_i[1] = full_carry(term_i[0], term_i[1], term_i[2]);
    row_i[2] = full_sum(row_i[0], row_i[1], term_i[3]);
    row_i[3] = full_carry(row_i[0], row_i[1], term_i[3]);
    row_i[4] = full_sum(term_i[4], held_i[0], held_i[1]);
    row_i[5] = full_carry(term_i[4], held_i[0], held_i[1]);
    row_i[6] = full_sum(row_i[2], row_i[3], row_i[4]);
    row_i[7] = full_carry(row_i[2], row_i[3], row_i[4]);
    row_q[0] = full_sum(term_q[0], term_q[1], term_q[2]);
    row_q[1] = full_carry(term_q[0], term_q[1], term_q[2]);
    row_q[2] = full_sum(row_q[0], row_q[1], term_q[3]);
    row_q[3] = full_carry(row_q[0], row_q[1], term_q[3]);
    row_q[4] = full_sum(term_q[4], held_q[0], held_q[1]);
    row_q[5] = full_carry(term_q[4], held_q[0], held_q[1]);
    row_q[6] = full_sum(row_q[2], row_q[3], row_q[4]);
    row_q[7] = full_carry(row_q[2], row_q[3], row_q[4]);
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= partial_valid;
    end
    if (partial_valid) begin
      sum_i <= full_sum(row_i[6], row_i[7], row_i[5]);
      carry_i <= full_carry(row_i[6], row_i[7], row_i[5]);
      sum_q <= full_sum(row_q[6], row_q[7], row_q[5]);
      carry_q <= full_carry(row_q[6], row_q[7], row_q[5]);
      sum_end <= partial_end;
    end
  end

  // HAND-OVER
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sum_valid && sum_end;
    end
    if (sum_valid && sum_end) begin
      result_i <= saturate10(11'((sum_i + carry_i) >> 30));
      result_q <= saturate10(11'((sum_q + carry_q) >> 30));
    end
  end

endmodule
