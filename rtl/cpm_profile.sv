// Delay profile: merges lane results into the profile memory and sums power per hypothesis.
module cpm_profile #(
  parameter int LANES = 10
) (
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  test_en,
  input  logic                  search_run,
  input  logic                  profile_busy,
  input  logic                  pass_start,
  input  logic [2:0]            pass,
  input  logic [5:0]            search_antennas,
  input  logic [127:0]          search_exponents,
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0][9:0] lane_i,
  input  logic [LANES-1:0][9:0] lane_q,
  output logic                  pass_done,
  input  logic                  prof_rd_en,
  input  logic [5:0]            prof_rd_addr,
  output logic [255:0]          prof_rd_data,
  output logic [599:0]          pwr_flat
);

  // UNIT CLOCK
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= search_run || profile_busy;
    end
  end

  cpm_clock_gate profile_gate (
    .clk(clk),
    .en(gate_enable | core_rst),
    .test_en(test_en),
    .gclk(gated_clk)
  );

  // PASS
  logic [7:0] pass_first;
  logic [7:0] pass_end;
  logic [4:0] pass_base;  // first hypothesis of the pass
  logic [4:0] pass_last;  // last hypothesis of the pass below 24
  logic       half_first;
  logic       half_last;

  assign pass_first = 8'(pass) * 8'(LANES);
  assign pass_end = pass_first + 8'(LANES - 1);

  always_ff @(posedge gated_clk) begin
    if (pass_start) begin
      pass_base <= pass_first[4:0];
      pass_last <= (pass_end > 8'd23) ? 5'd23 : pass_end[4:0];
    end
  end

  assign half_first = (pass_base >= 5'd12);
  assign half_last = (pass_last >= 5'd12);

  // CAPTURE
  // All active lanes hand over in the same cycle, once per antenna.
  logic                  handover;
  logic                  job_valid;
  logic [4:0]            job_antenna;
  logic                  job_final;
  logic [LANES-1:0][9:0] job_i;
  logic [LANES-1:0][9:0] job_q;
  logic [5:0]            antenna_count;

  assign handover = |lane_valid;

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= handover;
    end
    if (pass_start) begin
      antenna_count <= 6'd0;
    end else if (handover) begin
      antenna_count <= antenna_count + 6'd1;
    end
    if (handover) begin
      job_i <= lane_i;
      job_q <= lane_q;
      job_antenna <= antenna_count[4:0];
      job_final <= (antenna_count == search_antennas - 6'd1);
    end
  end

  // HYPOTHESIS SLOTS
  // The results of the pass placed by hypothesis, with a mark on the hypotheses that the pass holds.
  logic [23:0]      slot_used;
  logic [23:0][9:0] slot_i;
  logic [23:0][9:0] slot_q;

  always_comb begin
    for (int delay = 0; delay < 24; delay++) begin
      slot_used[delay] = (5'(delay) >= pass_base) && (5'(delay) <= pass_last);
      slot_i[delay] = '0;
      slot_q[delay] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (5'(delay) == pass_base + 5'(lane)) begin
          slot_i[delay] = job_i[lane];
          slot_q[delay] = job_q[lane];
        end
      end
    end
  end

  // READ-MODIFY-WRITE
  // Steps 0 and 1 read the first and second profile words that the pass touches, steps 2 and 3 write them
  // back merged. The macro has no write mask, so a word's other fields come back from its read.
  logic         rmw_active;
  logic [1:0]   rmw_step;
  logic         rmw_final;
  logic [4:0]   rmw_antenna;
  logic         rmw_half;
  logic         rmw_access;
  logic         rmw_write;
  logic [255:0] merged;
  logic         rmw_done;

  assign rmw_half = rmw_step[0] ? half_last : half_first;
  assign rmw_access = rmw_active && (!rmw_step[0] || (half_first != half_last));
  assign rmw_write = rmw_step[1];

  always_comb begin
    merged = '0;
    for (int field = 0; field < 12; field++) begin
      if (slot_used[12*rmw_half + field]) begin
        merged[20*field +: 10] = slot_i[12*rmw_half + field];
        merged[20*field + 10 +: 10] = slot_q[12*rmw_half + field];
      end else begin
        merged[20*field +: 20] = prof_rd_data[20*field +: 20];
      end
    end
    merged[243:240] = search_exponents[4*rmw_antenna +: 4];
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      rmw_active <= 1'b0;
      rmw_done <= 1'b0;
    end else begin
      rmw_active <= job_valid || (rmw_active && (rmw_step != 2'd3));
      rmw_done <= rmw_active && (rmw_step == 2'd3) && rmw_final;
    end
    if (job_valid) begin
      rmw_step <= 2'd0;
      rmw_antenna <= job_antenna;
      rmw_final <= job_final;
    end else if (rmw_active) begin
      rmw_step <= rmw_step + 2'd1;
    end
  end

  // MEMORY REGISTERS
  // The first-path unit reads only after the hand-over, and a search starts only after it has released
  // the profile, so its reads never meet a read-modify-write.
  logic         memory_ce;
  logic         memory_we;
  logic [5:0]   memory_address;
  logic [255:0] memory_write_data;

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      memory_ce <= 1'b0;
    end else begin
      memory_ce <= rmw_access || prof_rd_en;
    end
    if (rmw_access) begin
      memory_we <= rmw_write;
      memory_address <= {rmw_antenna, rmw_half};
    end else if (prof_rd_en) begin
      memory_we <= 1'b0;
      memory_address <= prof_rd_addr;
    end
    if (rmw_access && rmw_write) begin
      memory_write_data <= merged;
    end
  end

  // A search starts only after the first-path unit has released the profile.
  assert property (@(posedge gated_clk) disable iff (core_rst !== 1'b0) !(rmw_access && prof_rd_en));

  cpm_sram_64x256 memory (
    .clk(gated_clk),
    .ce_in(memory_ce),
    .we_in(memory_we),
    .addr_in(memory_address),
    .wd_in(memory_write_data),
    .rd_out(prof_rd_data)
  );

  // POWER PER HYPOTHESIS
  // One lane a cycle: select, square and add, then accumulate into PWR[d].
  logic [3:0]         power_lane;
  logic [3:0]         next_lane;
  logic signed [9:0]  next_i;
  logic signed [9:0]  next_q;
  logic               power_active;
  logic               power_final;
  logic               select_valid;
  logic signed [9:0]  select_i;
  logic signed [9:0]  select_q;
  logic [4:0]         select_delay;
  logic               select_last;
  logic               square_valid;
  logic [19:0]        square;
  logic [4:0]         square_delay;
  logic               square_last;
  logic [24:0]        power [24];
  logic               power_done;

  assign next_lane = job_valid ? 4'd0 : power_lane;

  always_comb begin
    next_i = '0;
    next_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (next_lane == 4'(lane)) begin
        next_i = job_i[lane];
        next_q = job_q[lane];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      power_active <= 1'b0;
      select_valid <= 1'b0;
      square_valid <= 1'b0;
      power_done <= 1'b0;
    end else begin
      power_active <= job_valid || (power_active && (power_lane != 4'(LANES - 1)));
      select_valid <= (job_valid || power_active) && (pass_base + 5'(next_lane) <= pass_last);
      square_valid <= select_valid;
      power_done <= square_valid && square_last && power_final;
    end
    if (job_valid) begin
      power_lane <= 4'd1;
      power_final <= job_final;
    end else if (power_active) begin
      power_lane <= power_lane + 4'd1;
    end
    if (job_valid || power_active) begin
      select_i <= next_i;
      select_q <= next_q;
      select_delay <= pass_base + 5'(next_lane);
      select_last <= (pass_base + 5'(next_lane) == pass_last);
    end
    if (select_valid) begin
      square <= 20'(select_i * select_i) + 20'(select_q * select_q);
      square_delay <= select_delay;
      square_last <= select_last;
    end
    for (int delay = 0; delay < 24; delay++) begin
      if (pass_start && (pass == 3'd0)) begin
        power[delay] <= '0;
      end else if (square_valid && (square_delay == 5'(delay))) begin
        power[delay] <= power[delay] + 25'(square);
      end
    end
  end

  always_comb begin
    for (int delay = 0; delay < 24; delay++) begin
      pwr_flat[25*delay +: 25] = power[delay];
    end
  end

  // PASS DONE
  logic rmw_finished;
  logic power_finished;
  logic pass_finished;

  always_ff @(posedge gated_clk) begin
    if (core_rst || pass_start) begin
      rmw_finished <= 1'b0;
      power_finished <= 1'b0;
      pass_finished <= 1'b0;
    end else begin
      rmw_finished <= rmw_finished || rmw_done;
      power_finished <= power_finished || power_done;
      pass_finished <= pass_finished || pass_done;
    end
  end

  assign pass_done = rmw_finished && power_finished && !pass_finished;

  // A pass ends only once its last power sum and profile word are written, since the first-path unit may
  // read them as soon as the profile is handed over.
  assert property (@(posedge gated_clk) disable iff (core_rst !== 1'b0)
                   pass_done |-> !(job_valid || power_active || select_valid || square_valid));

endmodule
