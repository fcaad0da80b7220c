// First-path unit: finds the earliest peak and forms each antenna's lobe value.
module cpm_firstpath (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_en,
  input  logic         be_load,
  input  logic [5:0]   be_antennas,
  input  logic [1:0]   be_offsets,
  input  logic [1:0]   be_comb,
  input  logic [5:0]   be_occasion,
  input  logic         be_tag_error,
  input  logic [24:0]  be_thresh,
  input  logic [19:0]  be_gains,
  input  logic [15:0]  be_ratio,
  input  logic [599:0] pwr_flat,
  output logic         prof_rd_en,
  output logic [5:0]   prof_rd_addr,
  input  logic [255:0] prof_rd_data,
  output logic         fp_release,
  output logic         fp_busy,
  input  logic         tk_credit,
  output logic         fp_valid,
  output logic [4:0]   fp_antenna,
  output logic         fp_measured,
  output logic [11:0]  fp_vi,
  output logic [11:0]  fp_vq,
  output logic [3:0]   fp_exponent,
  output logic         fp_last,
  output logic [5:0]   bs_antennas,
  output logic [1:0]   bs_offsets,
  output logic [1:0]   bs_comb,
  output logic [5:0]   bs_occasion,
  output logic         bs_tag_error,
  output logic [19:0]  bs_gains,
  output logic [15:0]  bs_ratio
);

  localparam int HYPOTHESES = 24;
  localparam int FIELDS = 12;

  typedef enum logic [1:0] {
    IDLE,
    PICK,
    RUN
  } state_t;

  // BACK-END REGISTER SET
  // Loaded from the one-cycle hand-over on the free-running clock, so synthesis gates it by its enable.
  logic [24:0] thresh;
  logic        load_pending;

  always_ff @(posedge clk) begin
    if (be_load) begin
      bs_antennas <= be_antennas;
      bs_offsets <= be_offsets;
      bs_comb <= be_comb;
      bs_occasion <= be_occasion;
      bs_tag_error <= be_tag_error;
      bs_gains <= be_gains;
      bs_ratio <= be_ratio;
      thresh <= be_thresh;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= be_load;
    end
  end

  // CREDITS
  // Credits arrive while the unit is idle too, so the count runs on the free-running clock.
  logic [3:0] credits;
  logic       start;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      credits <= '0;
    end else if (tk_credit && !start) begin
      credits <= credits + 4'd1;
    end else if (start && !tk_credit) begin
      credits <= credits - 4'd1;
    end
  end

  // CLOCK GATE
  state_t state;
  logic   active;
  logic   gclk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      active <= 1'b0;
    end else begin
      active <= be_load | load_pending | (state != IDLE);
    end
  end

  cpm_clock_gate u_gate (
    .clk     (clk),
    .en      (active | core_rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // PEAK CANDIDATES
  logic [24:0]           power [HYPOTHESES];
  logic [HYPOTHESES-1:0] candidate;
  logic [HYPOTHESES-1:0] candidate_q;

  always_comb begin
    for (int d = 0; d < HYPOTHESES; d++) begin
      power[d] = pwr_flat[25*d +: 25];
    end
    for (int d = 0; d < HYPOTHESES; d++) begin
      candidate[d] = power[d] > thresh;
      if (d > 0) begin
        candidate[d] = candidate[d] & (power[d] >= power[d-1]);
      end
      if (d < HYPOTHESES - 1) begin
        candidate[d] = candidate[d] & (power[d] >= power[d+1]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (load_pending) begin
      candidate_q <= candidate;
    end
  end

  // EARLIEST PEAK
  // The lobe position is kept as the word half and field it selects, so that no subtraction is left in
  // front of the lobe sum.
  logic       first_found;
  logic [4:0] first_index;
  logic       peak_found;
  logic       two_reads;
  logic       lobe_at_11;
  logic       first_half;
  logic [3:0] field;

  always_comb begin
    first_found = 1'b0;
    first_index = '0;
    for (int d = HYPOTHESES - 1; d >= 0; d--) begin
      if (candidate_q[d]) begin
        first_found = 1'b1;
        first_index = 5'(d);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (state == PICK) begin
      peak_found <= first_found;
      two_reads <= first_found && (first_index == 5'd11 || first_index == 5'd12);
      lobe_at_11 <= first_index == 5'd11;
      first_half <= first_found && first_index >= 5'd13;
      field <= first_index >= 5'd12 ? 4'(first_index - 5'd12) : 4'(first_index);
    end
  end

  // ANTENNA ISSUE
  // Antennas start only on even cycles of a local parity. The fixed latency to the tracker then keeps
  // every read there two cycles apart and off the write-back slots.
  logic       parity;
  logic       issuing;
  logic [4:0] next_antenna;
  logic       issue_last;

  assign issue_last = {1'b0, next_antenna} == bs_antennas - 6'd1;
  assign start = state == RUN && issuing && !parity && (credits != 4'd0 || tk_credit);

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      state <= IDLE;
      parity <= 1'b0;
      issuing <= 1'b0;
      next_antenna <= '0;
    end else begin
      parity <= !parity;
      case (state)
        IDLE: begin
          if (load_pending) begin
            state <= PICK;
          end
        end
        PICK: begin
          state <= RUN;
          issuing <= 1'b1;
          next_antenna <= '0;
        end
        default: begin
          if (start) begin
            issuing <= !issue_last;
            next_antenna <= next_antenna + 5'd1;
          end
          if (fp_release) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // PROFILE READS
  // Read data returns two cycles after the read, and its selected fields are summed one cycle later, so
  // each read's tags travel beside it for three stages.
  logic       second_pending;
  logic [4:0] second_antenna;
  logic       second_last;
  logic       read_valid   [4];
  logic       read_first   [3];
  logic       read_final   [4];
  logic [4:0] read_antenna [4];
  logic       read_last    [4];

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      second_pending <= 1'b0;
      for (int stage = 0; stage < 4; stage++) begin
        read_valid[stage] <= 1'b0;
      end
    end else begin
      second_pending <= start && two_reads;
      read_valid[0] <= start || second_pending;
      for (int stage = 1; stage < 4; stage++) begin
        read_valid[stage] <= read_valid[stage-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      prof_rd_addr <= {next_antenna, first_half};
      second_antenna <= next_antenna;
      second_last <= issue_last;
      read_first[0] <= 1'b1;
      read_final[0] <= !two_reads;
      read_antenna[0] <= next_antenna;
      read_last[0] <= issue_last;
    end else if (second_pending) begin
      prof_rd_addr <= {second_antenna, 1'b1};
      read_first[0] <= 1'b0;
      read_final[0] <= 1'b1;
      read_antenna[0] <= second_antenna;
      read_last[0] <= second_last;
    end
    for (int stage = 1; stage < 3; stage++) begin
      if (read_valid[stage-1]) begin
        read_first[stage] <= read_first[stage-1];
      end
    end
    for (int stage = 1; stage < 4; stage++) begin
      if (read_valid[stage-1]) begin
        read_final[stage] <= read_final[stage-1];
        read_antenna[stage] <= read_antenna[stage-1];
        read_last[stage] <= read_last[stage-1];
      end
    end
  end

  assign prof_rd_en = read_valid[0];

  // LOBE SELECTION
  // The word half read first holds the lobe, or its early part when the lobe crosses into the second
  // half (peak 11 or 12). A missing neighbour at either edge selects nothing and counts as zero.
  logic [FIELDS-1:0] pick_early;
  logic [FIELDS-1:0] pick_centre;
  logic [FIELDS-1:0] pick_late;

  always_comb begin
    pick_early = '0;
    pick_centre = '0;
    pick_late = '0;
    if (two_reads && read_first[2] && lobe_at_11) begin
      pick_early[10] = 1'b1;
      pick_centre[11] = 1'b1;
    end else if (two_reads && read_first[2]) begin
      pick_early[11] = 1'b1;
    end else if (two_reads && lobe_at_11) begin
      pick_late[0] = 1'b1;
    end else if (two_reads) begin
      pick_centre[0] = 1'b1;
      pick_late[1] = 1'b1;
    end else if (peak_found) begin
      pick_centre[field] = 1'b1;
      if (field != 4'd0) begin
        pick_early[field - 4'd1] = 1'b1;
      end
      if (field != 4'd11) begin
        pick_late[field + 4'd1] = 1'b1;
      end
    end
  end

  // LOBE FIELDS
  // The profile data comes straight from the macro, so only the field multiplexers stand before these
  // registers. Each field is loaded by the read whose word holds it, with zero for a missing neighbour.
  logic [19:0] pick_early_field;
  logic [19:0] pick_centre_field;
  logic [19:0] pick_late_field;
  logic        own_centre;
  logic        own_late;
  logic [19:0] early_field;
  logic [19:0] centre_field;
  logic [19:0] late_field;
  logic [3:0]  lobe_exponent;

  always_comb begin
    pick_early_field = '0;
    pick_centre_field = '0;
    pick_late_field = '0;
    for (int j = 0; j < FIELDS; j++) begin
      pick_early_field = pick_early_field | ({20{pick_early[j]}} & prof_rd_data[20*j +: 20]);
      pick_centre_field = pick_centre_field | ({20{pick_centre[j]}} & prof_rd_data[20*j +: 20]);
      pick_late_field = pick_late_field | ({20{pick_late[j]}} & prof_rd_data[20*j +: 20]);
    end
  end

  assign own_centre = read_first[2] ^ (two_reads && !lobe_at_11);
  assign own_late = read_first[2] ^ two_reads;

  always_ff @(posedge gclk) begin
    if (read_valid[2] && read_first[2]) begin
      early_field <= pick_early_field;
      lobe_exponent <= prof_rd_data[243:240];
    end
    if (read_valid[2] && own_centre) begin
      centre_field <= pick_centre_field;
    end
    if (read_valid[2] && own_late) begin
      late_field <= pick_late_field;
    end
  end

  // LOBE SUM
  logic [11:0] early_i;
  logic [11:0] early_q;
  logic [11:0] centre_i;
  logic [11:0] centre_q;
  logic [11:0] late_i;
  logic [11:0] late_q;
  logic [11:0] sum_i;
  logic [11:0] sum_q;

  assign early_i = 12'(signed'(early_field[9:0]));
  assign early_q = 12'(signed'(early_field[19:10]));
  assign centre_i = {11'(signed'(centre_field[9:0])), 1'b0};
  assign centre_q = {11'(signed'(centre_field[19:10])), 1'b0};
  assign late_i = 12'(signed'(late_field[9:0]));
  assign late_q = 12'(signed'(late_field[19:10]));
  assign sum_i = early_i + centre_i + late_i;
  assign sum_q = early_q + centre_q + late_q;

  // ISSUE TO THE PHASE UNIT
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      fp_valid <= 1'b0;
      fp_release <= 1'b0;
    end else begin
      fp_valid <= read_valid[3] && read_final[3];
      fp_release <= read_valid[3] && read_final[3] && read_last[3];
    end
  end

  always_ff @(posedge gclk) begin
    if (read_valid[3] && read_final[3]) begin
      fp_antenna <= read_antenna[3];
      fp_measured <= peak_found && !bs_tag_error;
      fp_vi <= sum_i;
      fp_vq <= sum_q;
      fp_exponent <= lobe_exponent;
      fp_last <= read_last[3];
    end
  end

  assign fp_busy = load_pending || state != IDLE;

  // CHECKS
  assert property (@(posedge clk) disable iff (core_rst) tk_credit |-> credits != 4'hf);
  assert property (@(posedge clk) disable iff (core_rst) be_load |-> state == IDLE);

endmodule
