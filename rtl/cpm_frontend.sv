// Front end: averages each antenna to 256 points, packs them into history words and finds the exponent.
module cpm_frontend (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_en,
  input  logic         in_valid,
  input  logic         in_valid_next,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic [4:0]   in_antenna,
  input  logic [7:0]   in_symbol,
  input  logic         in_first,
  input  logic [5:0]   symbol_antennas,
  input  logic [3:0]   symbol_average,
  input  logic         fill_buffer,
  output logic         claim,
  output logic         claim_buffer,
  output logic [7:0]   claim_tag,
  output logic         tag_error,
  output logic         tag_error_buffer,
  output logic         write_valid,
  output logic         write_buffer,
  output logic [2:0]   write_bank,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         exponent_valid,
  output logic         exponent_buffer,
  output logic [4:0]   exponent_antenna,
  output logic [3:0]   exponent_value,
  output logic         fill_done,
  output logic         fill_done_buffer,
  output logic         gate_enable,
  output logic         busy
);

  function automatic logic [16:0] reciprocal(input logic [3:0] average);
    case (average)
      4'd2: return 17'd32768;
      4'd4: return 17'd16384;
      4'd6: return 17'd10923;
      4'd8: return 17'd8192;
      4'd10: return 17'd6554;
      4'd12: return 17'd5461;
      default: return 17'd65536;
    endcase
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7fff;
    end
    if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] magnitude(input logic signed [15:0] value);
    return value[15] ? 16'(-value) : 16'(value);
  endfunction

  // n = 15 - e for a bit length e of at most 15, and 0 above
  function automatic logic [3:0] normalizing_shift(input logic [15:0] largest);
    logic [3:0] shift;
    shift = 4'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (largest[bit_index]) begin
        shift = 4'(14 - bit_index);
      end
    end
    if (largest[15]) begin
      shift = 4'd0;
    end
    return shift;
  endfunction

  // UNIT CLOCK
  // The skid buffer tells a cycle ahead that a beat will be waiting, so the gate opens in time for it.
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= in_valid_next || in_valid || busy;
    end
  end

  cpm_clock_gate frontend_gate (
    .clk(clk),
    .en(gate_enable | core_rst),
    .test_en(test_en),
    .gclk(gated_clk)
  );

  assign in_ready = gate_enable;

  // FRAMING
  // Counts beats into points, points into antennas and antennas into the symbol. A first beat starts the
  // counts afresh with the configuration captured at the port.
  logic       take;
  logic [3:0] average;
  logic [5:0] antennas;
  logic [7:0] tag;
  logic       buffer;
  logic [2:0] beat;
  logic [7:0] point;
  logic [4:0] antenna;
  logic [3:0] frame_average;
  logic [5:0] frame_antennas;
  logic       frame_buffer;
  logic [2:0] frame_beat;
  logic [7:0] frame_point;
  logic [4:0] frame_antenna;
  logic       frame_pair;
  logic       frame_point_start;
  logic       frame_point_end;
  logic       frame_antenna_end;
  logic       frame_symbol_end;

  assign take = in_valid && in_ready;
  assign frame_average = in_first ? symbol_average : average;
  assign frame_antennas = in_first ? symbol_antennas : antennas;
  assign frame_buffer = in_first ? fill_buffer : buffer;
  assign frame_beat = in_first ? 3'd0 : beat;
  assign frame_point = in_first ? 8'd0 : point;
  assign frame_antenna = in_first ? 5'd0 : antenna;
  assign frame_pair = (frame_average == 4'd1);
  assign frame_point_start = frame_pair || (frame_beat == 3'd0);
  assign frame_point_end = frame_pair || (frame_beat == 3'(frame_average[3:1] - 3'd1));
  assign frame_antenna_end = frame_point_end && (frame_point == (frame_pair ? 8'd254 : 8'd255));
  assign frame_symbol_end = frame_antenna_end && (6'(frame_antenna) == frame_antennas - 6'd1);

  always_ff @(posedge gated_clk) begin
    if (take) begin
      average <= frame_average;
      antennas <= frame_antennas;
      buffer <= frame_buffer;
      beat <= frame_point_end ? 3'd0 : frame_beat + 3'd1;
      point <= frame_point_end ? frame_point + (frame_pair ? 8'd2 : 8'd1) : frame_point;
      antenna <= frame_antenna_end ? frame_antenna + 5'd1 : frame_antenna;
    end
    if (take && in_first) begin
      tag <= in_symbol;
    end
  end

  // CLAIM AND TAG CHECK
  // A wrong tag is counted once per symbol by the sequencer. The beat is still used as the expected one.
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      claim <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      claim <= take && in_first;
      tag_error <= take && ((in_antenna != frame_antenna) || (!in_first && (in_symbol != tag)));
    end
    if (take) begin
      claim_buffer <= frame_buffer;
      claim_tag <= in_symbol;
      tag_error_buffer <= frame_buffer;
    end
  end

  // BEAT REGISTER
  logic               beat_valid;
  logic signed [15:0] beat_i [2];
  logic signed [15:0] beat_q [2];
  logic               beat_pair;
  logic               beat_point_start;
  logic               beat_point_end;
  logic [7:0]         beat_point;
  logic [4:0]         beat_antenna;
  logic               beat_antenna_end;
  logic               beat_symbol_end;
  logic               beat_buffer;
  logic [16:0]        beat_reciprocal;

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
    if (take) begin
      beat_i[0] <= in_data[15:0];
      beat_q[0] <= in_data[31:16];
      beat_i[1] <= in_data[47:32];
      beat_q[1] <= in_data[63:48];
      beat_pair <= frame_pair;
      beat_point_start <= frame_point_start;
      beat_point_end <= frame_point_end;
      beat_point <= frame_point;
      beat_antenna <= frame_antenna;
      beat_antenna_end <= frame_antenna_end;
      beat_symbol_end <= frame_symbol_end;
      beat_buffer <= frame_buffer;
      beat_reciprocal <= reciprocal(frame_average);
    end
  end

  // PRE-ADD
  // Averaging adds the beat's two subcarriers here. With F = 1 the two are separate points instead.
  logic               add_valid;
  logic signed [19:0] add_i;
  logic signed [19:0] add_q;
  logic signed [15:0] add_second_i;
  logic signed [15:0] add_second_q;
  logic               add_pair;
  logic               add_point_start;
  logic               add_point_end;
  logic [7:0]         add_point;
  logic [4:0]         add_antenna;
  logic               add_antenna_end;
  logic               add_symbol_end;
  logic               add_buffer;
  logic [16:0]        add_reciprocal;

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= beat_valid;
    end
    if (beat_valid) begin
      add_i <= beat_pair ? 20'(beat_i[0]) : 20'(beat_i[0]) + 20'(beat_i[1]);
      add_q <= beat_pair ? 20'(beat_q[0]) : 20'(beat_q[0]) + 20'(beat_q[1]);
      add_second_i <= beat_i[1];
      add_second_q <= beat_q[1];
      add_pair <= beat_pair;
      add_point_start <= beat_point_start;
      add_point_end <= beat_point_end;
      add_point <= beat_point;
      add_antenna <= beat_antenna;
      add_antenna_end <= beat_antenna_end;
      add_symbol_end <= beat_symbol_end;
      add_buffer <= beat_buffer;
      add_reciprocal <= beat_reciprocal;
    end
  end

  // ACCUMULATE
  logic               sum_valid;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;
  logic signed [15:0] sum_second_i;
  logic signed [15:0] sum_second_q;
  logic               sum_pair;
  logic [7:0]         sum_point;
  logic [4:0]         sum_antenna;
  logic               sum_antenna_end;
  logic               sum_symbol_end;
  logic               sum_buffer;
  logic [16:0]        sum_reciprocal;

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= add_valid && add_point_end;
    end
    if (add_valid) begin
      sum_i <= (add_point_start ? 20'sd0 : sum_i) + add_i;
      sum_q <= (add_point_start ? 20'sd0 : sum_q) + add_q;
    end
    if (add_valid && add_point_end) begin
      sum_second_i <= add_second_i;
      sum_second_q <= add_second_q;
      sum_pair <= add_pair;
      sum_point <= add_point;
      sum_antenna <= add_antenna;
      sum_antenna_end <= add_antenna_end;
      sum_symbol_end <= add_symbol_end;
      sum_buffer <= add_buffer;
      sum_reciprocal <= add_reciprocal;
    end
  end

  // SCALE, FIRST STAGE
  // The reciprocal is cut into three 6-bit slices, so each product here is 20x6.
  logic               scale_valid;
  logic signed [26:0] scale_i [3];
  logic signed [26:0] scale_q [3];
  logic signed [15:0] scale_second_i;
  logic signed [15:0] scale_second_q;
  logic               scale_pair;
  logic [7:0]         scale_point;
  logic [4:0]         scale_antenna;
  logic               scale_antenna_end;
  logic               scale_symbol_end;
  logic               scale_buffer;
  logic [17:0]        reciprocal_wide;
  logic signed [6:0]  reciprocal_slice [3];

  assign reciprocal_wide = 18'(sum_reciprocal);

  always_comb begin
    for (int slice = 0; slice < 3; slice++) begin
      reciprocal_slice[slice] = signed'({1'b0, reciprocal_wide[6*slice +: 6]});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= sum_valid;
    end
    if (sum_valid) begin
      for (int slice = 0; slice < 3; slice++) begin
        scale_i[slice] <= 27'(sum_i * reciprocal_slice[slice]);
        scale_q[slice] <= 27'(sum_q * reciprocal_slice[slice]);
      end
      scale_second_i <= sum_second_i;
      scale_second_q <= sum_second_q;
      scale_pair <= sum_pair;
      scale_point <= sum_point;
      scale_antenna <= sum_antenna;
      scale_antenna_end <= sum_antenna_end;
      scale_symbol_end <= sum_symbol_end;
      scale_buffer <= sum_buffer;
    end
  end

  // SCALE, SECOND STAGE
  logic               scaled_valid;
  logic signed [20:0] scaled_i;
  logic signed [20:0] scaled_q;
  logic signed [15:0] scaled_second_i;
  logic signed [15:0] scaled_second_q;
  logic               scaled_pair;
  logic [7:0]         scaled_point;
  logic [4:0]         scaled_antenna;
  logic               scaled_antenna_end;
  logic               scaled_symbol_end;
  logic               scaled_buffer;

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= scale_valid;
    end
    if (scale_valid) begin
      scaled_i <= 21'(((38'(scale_i[2]) <<< 12) + (38'(scale_i[1]) <<< 6) + 38'(scale_i[0])) >>> 16);
      scaled_q <= 21'(((38'(scale_q[2]) <<< 12) + (38'(scale_q[1]) <<< 6) + 38'(scale_q[0])) >>> 16);
      scaled_second_i <= scale_second_i;
      scaled_second_q <= scale_second_q;
      scaled_pair <= scale_pair;
      scaled_point <= scale_point;
      scaled_antenna <= scale_antenna;
      scaled_antenna_end <= scale_antenna_end;
      scaled_symbol_end <= scale_symbol_end;
      scaled_buffer <= scale_buffer;
    end
  end

  // SATURATE
  logic               point_valid;
  logic signed [15:0] point_i [2];
  logic signed [15:0] point_q [2];
  logic               point_pair;
  logic [7:0]         point_index;
  logic [4:0]         point_antenna;
  logic               point_antenna_end;
  logic               point_symbol_end;
  logic               point_buffer;

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= scaled_valid;
    end
    if (scaled_valid) begin
      point_i[0] <= saturate16(scaled_i);
      point_q[0] <= saturate16(scaled_q);
      point_i[1] <= scaled_second_i;
      point_q[1] <= scaled_second_q;
      point_pair <= scaled_pair;
      point_index <= scaled_point;
      point_antenna <= scaled_antenna;
      point_antenna_end <= scaled_antenna_end;
      point_symbol_end <= scaled_symbol_end;
      point_buffer <= scaled_buffer;
    end
  end

  // PACK
  // Points fill the write register in order. A request goes out with the fourth point of a word, and the
  // next word's first point can replace slot 0 on the edge that the history takes the request.
  logic [1:0]  slot;
  logic [1:0]  second_slot;
  logic [15:0] largest;
  logic [15:0] antenna_largest;
  logic        pack_antenna_end;
  logic        pack_symbol_end;
  logic [4:0]  pack_antenna;
  logic        pack_buffer;

  assign slot = point_index[1:0];
  assign second_slot = {slot[1], 1'b1};

  always_comb begin
    largest = magnitude(point_i[0]) | magnitude(point_q[0]);
    if (point_pair) begin
      largest = largest | magnitude(point_i[1]) | magnitude(point_q[1]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
      pack_antenna_end <= 1'b0;
    end else begin
      write_valid <= point_valid && (slot == (point_pair ? 2'd2 : 2'd3));
      pack_antenna_end <= point_valid && point_antenna_end;
    end
    if (point_valid) begin
      for (int word_slot = 0; word_slot < 4; word_slot++) begin
        if (slot == 2'(word_slot)) begin
          write_data[32*word_slot +: 32] <= {point_q[0], point_i[0]};
        end
        if (point_pair && second_slot == 2'(word_slot)) begin
          write_data[32*word_slot +: 32] <= {point_q[1], point_i[1]};
        end
      end
      write_buffer <= point_buffer;
      write_bank <= point_antenna[4:2];
      write_address <= {point_antenna[1:0], point_index[7:2]};
      antenna_largest <= ((point_index == 8'd0) ? 16'd0 : antenna_largest) | largest;
      pack_symbol_end <= point_symbol_end;
      pack_antenna <= point_antenna;
      pack_buffer <= point_buffer;
    end
  end

  // EXPONENT AND SYMBOL END
  logic exponent_symbol_end;

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      exponent_valid <= 1'b0;
      exponent_symbol_end <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      exponent_valid <= pack_antenna_end;
      exponent_symbol_end <= pack_antenna_end && pack_symbol_end;
      fill_done <= exponent_symbol_end;
    end
    if (pack_antenna_end) begin
      exponent_buffer <= pack_buffer;
      exponent_antenna <= pack_antenna;
      exponent_value <= normalizing_shift(antenna_largest);
    end
    if (exponent_symbol_end) begin
      fill_done_buffer <= exponent_buffer;
    end
  end

  // STATUS
  assign busy = claim || tag_error || beat_valid || add_valid || sum_valid || scale_valid || scaled_valid || point_valid
                || write_valid || pack_antenna_end || exponent_valid || exponent_symbol_end || fill_done;

endmodule
