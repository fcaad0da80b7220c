// Phase tracker: unwraps each antenna's phase over occasions and resolves the integer cycle count.
module cpm_tracker (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_en,
  input  logic        ph_valid,
  input  logic [4:0]  ph_antenna,
  input  logic        ph_measured,
  input  logic [15:0] ph_phase,
  input  logic [15:0] ph_mag,
  input  logic [3:0]  ph_exponent,
  input  logic        ph_last,
  input  logic [5:0]  bs_antennas,
  input  logic [1:0]  bs_offsets,
  input  logic [1:0]  bs_comb,
  input  logic [5:0]  bs_occasion,
  input  logic        bs_tag_error,
  input  logic [19:0] bs_gains,
  input  logic [15:0] bs_ratio,
  input  logic        be_load,
  output logic        tk_credit,
  output logic        tk_valid,
  output logic [63:0] tk_word,
  input  logic        rp_free,
  output logic        tk_busy,
  output logic        tk_sweep
);

  // The report unit's queue holds this many words, and every one of them is handed out once as a credit.
  localparam logic [3:0] CREDITS = 4'd12;
  localparam int ANTENNAS = 32;
  localparam int ROWS = 17;

  function automatic logic signed [15:0] gain_term(input logic signed [15:0] error, input logic [4:0] shift);
    gain_term = shift[4] ? 16'sd0 : error >>> shift[3:0];
  endfunction

  function automatic logic [65:0] compress(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [32:0] sum;
    logic [32:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    compress = {carry, sum};
  endfunction

  logic [4:0] shift_a1;
  logic [4:0] shift_a2;
  logic [4:0] shift_b1;
  logic [4:0] shift_b2;
  logic       report_symbol;

  assign shift_a1 = bs_gains[4:0];
  assign shift_a2 = bs_gains[9:5];
  assign shift_b1 = bs_gains[14:10];
  assign shift_b2 = bs_gains[19:15];
  assign report_symbol = bs_comb == bs_offsets;

  // SYMBOL START
  logic load_pending;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= be_load;
    end
  end

  // INPUT HOLD
  // An antenna from the rotator is taken on the free-running clock and waits here for its update slot.
  logic        held_valid;
  logic [4:0]  held_antenna;
  logic        held_measured;
  logic [15:0] held_phase;
  logic [15:0] held_mag;
  logic [3:0]  held_exponent;
  logic        start;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      held_valid <= 1'b0;
    end else if (ph_valid) begin
      held_valid <= 1'b1;
    end else if (start) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ph_valid) begin
      held_antenna <= ph_antenna;
      held_measured <= ph_measured;
      held_phase <= ph_phase;
      held_mag <= ph_mag;
      held_exponent <= ph_exponent;
    end
  end

  // CLOCK GATE
  logic        sweeping;
  logic [6:0]  sweep_address;
  logic        valid    [5];
  logic [4:0]  antenna  [5];
  logic        measured [5];
  logic        unwrap_ce;
  logic        latest_ce;
  logic        active;
  logic        active_next;
  logic        gclk;

  always_comb begin
    active_next = ph_valid | be_load | load_pending | sweeping | held_valid;
    active_next = active_next | unwrap_ce | latest_ce | tk_valid;
    for (int stage = 0; stage < 5; stage++) begin
      active_next = active_next | valid[stage];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      active <= 1'b1;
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

  // MEMORY SWEEP
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 7'd1;
      if (sweep_address == 7'd127) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign tk_sweep = sweeping;

  // UPDATE START
  // An update waits while an update of the same antenna is between its reads and its write-backs, and
  // while an earlier update loads a write-back address into the port registers.
  logic hazard;
  logic write_slot;

  always_comb begin
    hazard = 1'b0;
    for (int stage = 0; stage < 5; stage++) begin
      hazard = hazard | (valid[stage] && antenna[stage] == held_antenna);
    end
  end

  assign write_slot = valid[2] || valid[4];
  assign start = held_valid && !hazard && !write_slot && !sweeping;

  // PIPELINE TAGS
  logic [15:0] phase    [3];
  logic [15:0] mag      [5];
  logic [3:0]  exponent [5];

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      for (int stage = 0; stage < 5; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else begin
      valid[0] <= start;
      for (int stage = 1; stage < 5; stage++) begin
        valid[stage] <= valid[stage-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      antenna[0] <= held_antenna;
      measured[0] <= held_measured;
      phase[0] <= held_phase;
      mag[0] <= held_mag;
      exponent[0] <= held_exponent;
    end
    for (int stage = 1; stage < 5; stage++) begin
      if (valid[stage-1]) begin
        antenna[stage] <= antenna[stage-1];
        measured[stage] <= measured[stage-1];
        mag[stage] <= mag[stage-1];
        exponent[stage] <= exponent[stage-1];
      end
    end
    for (int stage = 1; stage < 3; stage++) begin
      if (valid[stage-1]) begin
        phase[stage] <= phase[stage-1];
      end
    end
  end

  // MEMORIES
  // Both macros are read at the start of an update. The phase word is written back two cycles after its
  // read data is registered, the unwrap entry after the three-cycle update.
  logic        unwrap_we;
  logic [6:0]  unwrap_address;
  logic [63:0] unwrap_write;
  logic [63:0] unwrap_read;
  logic        latest_we;
  logic [6:0]  latest_address;
  logic [63:0] latest_write;
  logic [63:0] latest_read;
  logic [63:0] unwrap_data;
  logic [63:0] latest_data;
  logic [63:0] latest_word;
  logic [63:0] unwrap_word;

  always_comb begin
    latest_word = latest_data;
    for (int offset = 0; offset < 4; offset++) begin
      if (bs_comb == 2'(offset)) begin
        latest_word[16*offset +: 16] = phase[2];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      unwrap_ce <= 1'b0;
      unwrap_we <= 1'b0;
      latest_ce <= 1'b0;
      latest_we <= 1'b0;
    end else begin
      unwrap_ce <= sweeping || start || (valid[4] && measured[4]);
      unwrap_we <= sweeping || (valid[4] && measured[4]);
      latest_ce <= sweeping || start || (valid[2] && measured[2]);
      latest_we <= sweeping || (valid[2] && measured[2]);
    end
  end

  always_ff @(posedge gclk) begin
    if (sweeping) begin
      unwrap_address <= sweep_address;
      unwrap_write <= '0;
    end else if (start) begin
      unwrap_address <= {held_antenna, bs_comb};
    end else if (valid[4] && measured[4]) begin
      unwrap_address <= {antenna[4], bs_comb};
      unwrap_write <= unwrap_word;
    end
  end

  always_ff @(posedge gclk) begin
    if (sweeping) begin
      latest_address <= sweep_address;
      latest_write <= '0;
    end else if (start) begin
      latest_address <= {2'b00, held_antenna};
    end else if (valid[2] && measured[2]) begin
      latest_address <= {2'b00, antenna[2]};
      latest_write <= latest_word;
    end
  end

  cpm_sram_128x64 u_unwrap (
    .clk     (gclk),
    .ce_in   (unwrap_ce),
    .we_in   (unwrap_we),
    .addr_in (unwrap_address),
    .wd_in   (unwrap_write),
    .rd_out  (unwrap_read)
  );

  cpm_sram_128x64 u_latest (
    .clk     (gclk),
    .ce_in   (latest_ce),
    .we_in   (latest_we),
    .addr_in (latest_address),
    .wd_in   (latest_write),
    .rd_out  (latest_read)
  );

  always_ff @(posedge gclk) begin
    if (valid[1]) begin
      unwrap_data <= unwrap_read;
      latest_data <= latest_read;
    end
  end

  // MEASURED OFFSETS
  logic [3:0] meas [ANTENNAS];
  logic [5:0] last_occasion;
  logic [1:0] last_comb;
  logic       occasion_known;
  logic       new_occasion;
  logic [3:0] meas_after;
  logic       count_valid;

  always_comb begin
    meas_after = meas[antenna[2]];
    if (measured[2]) begin
      meas_after[bs_comb] = 1'b1;
    end
  end

  assign count_valid = measured[2] && bs_offsets != 2'd0 && meas[antenna[2]][0];

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      occasion_known <= 1'b0;
    end else if (load_pending) begin
      occasion_known <= 1'b1;
    end
  end

  // A tag seen again with a comb offset not above the last one starts a new occasion, since the tag
  // repeats after 64 occasions and after a restart.
  always_ff @(posedge gclk) begin
    if (load_pending) begin
      last_occasion <= bs_occasion;
      last_comb <= bs_comb;
    end
  end

  assign new_occasion = !occasion_known || bs_occasion != last_occasion || bs_comb <= last_comb;

  always_ff @(posedge gclk) begin
    if (load_pending && new_occasion) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        meas[a] <= '0;
      end
    end else if (valid[2] && measured[2]) begin
      meas[antenna[2]] <= meas_after;
    end
  end

  // WRAP AND RESIDUAL
  logic [31:0] track_u;
  logic [15:0] track_r;
  logic        track_continue;
  logic [31:0] predicted;
  logic [15:0] residual;
  logic [15:0] delta;
  logic [31:0] stage3_predicted;
  logic [15:0] stage3_residual;
  logic [15:0] stage3_rate;
  logic        stage3_continue;
  logic [15:0] stage3_phase;
  logic [15:0] stage3_delta;
  logic [15:0] stage3_first;
  logic [3:0]  stage3_meas;
  logic        stage3_count_valid;

  assign track_u = unwrap_data[31:0];
  assign track_r = unwrap_data[47:32];
  assign track_continue = unwrap_data[48] && unwrap_data[54:49] == bs_occasion - 6'd1;
  assign predicted = track_u + {{16{track_r[15]}}, track_r};
  assign residual = phase[2] - track_u[15:0] - track_r;
  assign delta = phase[2] - latest_data[15:0];

  always_ff @(posedge gclk) begin
    if (valid[2]) begin
      stage3_predicted <= predicted;
      stage3_residual <= residual;
      stage3_rate <= track_r;
      stage3_continue <= track_continue;
      stage3_phase <= phase[2];
      stage3_delta <= delta;
      stage3_first <= latest_data[15:0];
      stage3_meas <= meas_after;
      stage3_count_valid <= count_valid;
    end
  end

  // GAIN AND CYCLE PRODUCT
  // The product delta * RATIO, less the offset-0 phase and plus one half turn, is reduced to two rows
  // here and added in the next stage, so neither stage holds a whole multiplier.
  logic signed [16:0] gain_u;
  logic        [15:0] gain_r;
  logic [32:0] rows    [ROWS];
  logic [32:0] level_1 [12];
  logic [32:0] level_2 [8];
  logic [32:0] level_3 [6];
  logic [32:0] level_4 [4];
  logic [32:0] level_5 [3];
  logic [32:0] level_6 [2];
  logic [31:0] stage4_predicted;
  logic [15:0] stage4_rate;
  logic        stage4_continue;
  logic [15:0] stage4_phase;
  logic [16:0] stage4_gain_u;
  logic [15:0] stage4_gain_r;
  logic [32:0] stage4_sum;
  logic [32:0] stage4_carry;
  logic [3:0]  stage4_meas;
  logic        stage4_count_valid;

  assign gain_u = 17'(gain_term(stage3_residual, shift_a1)) + 17'(gain_term(stage3_residual, shift_a2));
  assign gain_r = gain_term(stage3_residual, shift_b1) + gain_term(stage3_residual, shift_b2);

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      rows[bit_index] = bs_ratio[bit_index] ? 33'(signed'(stage3_delta)) << bit_index : 33'd0;
    end
    rows[16] = 33'd32768 - {17'd0, stage3_first};
    for (int group = 0; group < 5; group++) begin
      {level_1[2*group+1], level_1[2*group]} = compress(rows[3*group], rows[3*group+1],
                                                         rows[3*group+2]);
    end
    level_1[10] = rows[15];
    level_1[11] = rows[16];
    for (int group = 0; group < 4; group++) begin
      {level_2[2*group+1], level_2[2*group]} = compress(level_1[3*group], level_1[3*group+1],
                                                         level_1[3*group+2]);
    end
    for (int group = 0; group < 2; group++) begin
      {level_3[2*group+1], level_3[2*group]} = compress(level_2[3*group], level_2[3*group+1],
                                                         level_2[3*group+2]);
    end
    level_3[4] = level_2[6];
    level_3[5] = level_2[7];
    for (int group = 0; group < 2; group++) begin
      {level_4[2*group+1], level_4[2*group]} = compress(level_3[3*group], level_3[3*group+1],
                                                         level_3[3*group+2]);
    end
    {level_5[1], level_5[0]} = compress(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];
    {level_6[1], level_6[0]} = compress(level_5[0], level_5[1], level_5[2]);
  end

  always_ff @(posedge gclk) begin
    if (valid[3]) begin
      stage4_predicted <= stage3_predicted;
      stage4_rate <= stage3_rate;
      stage4_continue <= stage3_continue;
      stage4_phase <= stage3_phase;
      stage4_gain_u <= gain_u;
      stage4_gain_r <= gain_r;
      stage4_sum <= level_6[0];
      stage4_carry <= level_6[1];
      stage4_meas <= stage3_meas;
      stage4_count_valid <= stage3_count_valid;
    end
  end

  // ACCUMULATE AND REPORT WORD
  logic [31:0] new_u;
  logic [15:0] new_r;
  logic [16:0] cycle_high;
  logic [7:0]  cycles;

  always_comb begin
    if (stage4_continue) begin
      new_u = stage4_predicted + {{15{stage4_gain_u[16]}}, stage4_gain_u};
      new_r = stage4_rate + stage4_gain_r;
    end else begin
      new_u = {16'd0, stage4_phase};
      new_r = 16'd0;
    end
    cycle_high = 17'((stage4_sum + stage4_carry) >> 16);
    if (cycle_high[16:7] == 10'h000 || cycle_high[16:7] == 10'h3ff) begin
      cycles = cycle_high[7:0];
    end else begin
      cycles = cycle_high[16] ? 8'h80 : 8'h7f;
    end
  end

  assign unwrap_word = {9'd0, bs_occasion, 1'b1, new_r, new_u};

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      tk_valid <= 1'b0;
    end else begin
      tk_valid <= valid[4] && report_symbol;
    end
  end

  always_ff @(posedge gclk) begin
    if (valid[4] && report_symbol) begin
      tk_word[63:59] <= antenna[4];
      tk_word[58:53] <= bs_occasion;
      tk_word[52:49] <= stage4_meas;
      tk_word[48] <= stage4_count_valid;
      tk_word[47:40] <= stage4_count_valid ? cycles : 8'd0;
      tk_word[39:36] <= exponent[4];
      tk_word[35:28] <= measured[4] ? mag[4][12:5] : 8'd0;
      tk_word[27:0] <= measured[4] ? new_u[27:0] : 28'd0;
    end
  end

  // CREDITS
  // Credits go back to the first-path unit when a word leaves the report unit, or at once for an
  // antenna whose symbol sends no word. One is passed on in the cycle after it comes back, and any
  // that meet wait in the count.
  logic [3:0] owed;
  logic [3:0] available;
  logic       grant;

  assign available = owed + {3'd0, rp_free} + {3'd0, start && !report_symbol};
  assign grant = available != 4'd0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      owed <= '0;
    end else if (sweeping && sweep_address == 7'd127) begin
      owed <= CREDITS;
    end else begin
      owed <= available - {3'd0, grant};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tk_credit <= 1'b0;
    end else begin
      tk_credit <= grant;
    end
  end

  // BUSY
  always_comb begin
    tk_busy = sweeping | held_valid | unwrap_ce | latest_ce | tk_valid;
    for (int stage = 0; stage < 5; stage++) begin
      tk_busy = tk_busy | valid[stage];
    end
  end

  // CHECKS
  // Antennas come from the first-path unit on even cycles only and a symbol enters the back end only
  // when it is idle, so no update ever waits. The word then leaves 7 cycles after the rotator's output,
  // which holds the report latency to 16 cycles from the first-path issue.
  assert property (@(posedge clk) disable iff (core_rst) held_valid |-> start);
  assert property (@(posedge clk) disable iff (core_rst) held_valid |-> !sweeping);
  assert property (@(posedge clk) disable iff (core_rst)
                   ph_valid && ph_last |-> {1'b0, ph_antenna} == bs_antennas - 6'd1);
  assert property (@(posedge clk) disable iff (core_rst) ph_valid |-> !ph_measured || !bs_tag_error);
  assert property (@(posedge clk) disable iff (core_rst) valid[2] |-> unwrap_data[63:55] == 9'd0);

endmodule
