// Channel history: two buffers of eight banks, the front-end write port and the search read path.
module cpm_history (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_en,
  input  logic         frontend_active,
  input  logic         search_run,
  input  logic         write_valid,
  input  logic         write_buffer,
  input  logic [2:0]   write_bank,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         exponent_valid,
  input  logic         exponent_buffer,
  input  logic [4:0]   exponent_antenna,
  input  logic [3:0]   exponent_value,
  input  logic         pass_start,
  input  logic         search_buffer,
  input  logic [5:0]   search_antennas,
  output logic         read_strobe,
  output logic         cal_read,
  output logic [4:0]   cal_antenna,
  output logic [3:0]   cal_subband,
  output logic         point_valid,
  output logic [15:0]  point_i,
  output logic [15:0]  point_q,
  output logic         point_start,
  output logic         point_end,
  output logic         point_subband,
  output logic [127:0] search_exponents
);

  // UNIT CLOCK
  // The front end's own gate enable rises a cycle before its first write request, so it opens this gate in
  // time, and the request itself keeps the gate open for the edge that clears the bank's ce_in.
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= frontend_active || write_valid || exponent_valid || search_run;
    end
  end

  cpm_clock_gate history_gate (
    .clk(clk),
    .en(gate_enable | core_rst),
    .test_en(test_en),
    .gclk(gated_clk)
  );

  // EXPONENTS
  logic [3:0] exponent [2][32];

  always_ff @(posedge gated_clk) begin
    if (exponent_valid) begin
      exponent[exponent_buffer][exponent_antenna] <= exponent_value;
    end
  end

  always_comb begin
    for (int antenna = 0; antenna < 32; antenna++) begin
      search_exponents[4*antenna +: 4] = exponent[search_buffer][antenna];
    end
  end

  // READ SEQUENCE
  // One word every four cycles, antenna by antenna, 64 words an antenna.
  logic       reading;
  logic [1:0] read_phase;
  logic [4:0] read_antenna;
  logic [5:0] read_word;
  logic       read_last;

  assign read_strobe = reading && (read_phase == 2'd0);
  assign read_last = (read_word == 6'd63) && (6'(read_antenna) == search_antennas - 6'd1);

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      reading <= 1'b0;
    end else if (pass_start) begin
      reading <= 1'b1;
    end else if (read_strobe && read_last) begin
      reading <= 1'b0;
    end
    if (pass_start) begin
      read_phase <= 2'd0;
      read_antenna <= 5'd0;
      read_word <= 6'd0;
    end else if (reading) begin
      read_phase <= read_phase + 2'd1;
      if (read_strobe) begin
        read_word <= read_word + 6'd1;
        if (read_word == 6'd63) begin
          read_antenna <= read_antenna + 5'd1;
        end
      end
    end
  end

  // BANK REGISTERS
  // Every macro input comes from its own register beside the bank. The front end and the search never
  // use one buffer at once, so a bank sees at most one of them in a cycle.
  logic [15:0]  write_hit;
  logic [15:0]  read_hit;
  logic [15:0]  bank_ce;
  logic [15:0]  bank_we;
  logic [7:0]   bank_address [16];
  logic [127:0] bank_write_data [16];
  logic [127:0] bank_read_data [16];

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      write_hit[bank] = write_valid && ({write_buffer, write_bank} == 4'(bank));
      read_hit[bank] = read_strobe && ({search_buffer, read_antenna[4:2]} == 4'(bank));
    end
  end

  for (genvar bank = 0; bank < 16; bank++) begin : banks
    always_ff @(posedge gated_clk) begin
      if (core_rst) begin
        bank_ce[bank] <= 1'b0;
      end else begin
        bank_ce[bank] <= write_hit[bank] || read_hit[bank];
      end
      if (write_hit[bank] || read_hit[bank]) begin
        bank_we[bank] <= write_hit[bank];
        bank_address[bank] <= write_hit[bank] ? write_address : {read_antenna[1:0], read_word};
      end
      if (write_hit[bank]) begin
        bank_write_data[bank] <= write_data;
      end
    end

    cpm_sram_256x128 memory (
      .clk(gated_clk),
      .ce_in(bank_ce[bank]),
      .we_in(bank_we[bank]),
      .addr_in(bank_address[bank]),
      .wd_in(bank_write_data[bank]),
      .rd_out(bank_read_data[bank])
    );
  end

  // The front end and the search never hold one buffer, so no bank is written and read at once.
  assert property (@(posedge gated_clk) disable iff (core_rst !== 1'b0) (write_hit & read_hit) == 16'd0);

  // READ TREE
  // The select follows the read through the bank register and the macro, and the AND-OR tree over the
  // sixteen outputs is the only logic in front of the word register.
  logic [15:0]  issue_select;
  logic [15:0]  macro_select;
  logic         issue_valid;
  logic         macro_valid;
  logic [4:0]   issue_antenna;
  logic [4:0]   macro_antenna;
  logic [5:0]   issue_word;
  logic [5:0]   macro_word;
  logic [127:0] tree;
  logic         word_valid;
  logic [127:0] word;
  logic [5:0]   word_index;
  logic [3:0]   word_shift;

  always_comb begin
    tree = '0;
    for (int bank = 0; bank < 16; bank++) begin
      tree = tree | (bank_read_data[bank] & {128{macro_select[bank]}});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      issue_valid <= 1'b0;
      macro_valid <= 1'b0;
      word_valid <= 1'b0;
      issue_select <= '0;
      macro_select <= '0;
    end else begin
      issue_valid <= read_strobe;
      macro_valid <= issue_valid;
      word_valid <= macro_valid;
      issue_select <= read_hit;
      macro_select <= issue_select;
    end
    if (read_strobe) begin
      issue_antenna <= read_antenna;
      issue_word <= read_word;
    end
    if (issue_valid) begin
      macro_antenna <= issue_antenna;
      macro_word <= issue_word;
    end
    if (macro_valid) begin
      word <= tree;
      word_index <= macro_word;
      word_shift <= exponent[search_buffer][macro_antenna];
    end
  end

  // CALIBRATION READ
  // Issued with the first word of every 16-point subband, so the phasor is registered in the calibration
  // unit one cycle after the word register here.
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      cal_read <= 1'b0;
    end else begin
      cal_read <= read_strobe && (read_word[1:0] == 2'd0);
    end
    if (read_strobe) begin
      cal_antenna <= read_antenna;
      cal_subband <= read_word[5:2];
    end
  end

  // SERIALIZER
  logic        serial_active;
  logic [1:0]  serial_slot;
  logic [1:0]  slot;
  logic        raw_valid;
  logic [15:0] raw_i;
  logic [15:0] raw_q;
  logic        raw_start;
  logic        raw_end;
  logic        raw_subband;
  logic [3:0]  raw_shift;

  assign slot = word_valid ? 2'd0 : serial_slot;

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      serial_active <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      serial_active <= word_valid || (serial_active && (serial_slot != 2'd3));
      raw_valid <= word_valid || serial_active;
    end
    if (word_valid || serial_active) begin
      serial_slot <= slot + 2'd1;
      raw_i <= word[32*slot +: 16];
      raw_q <= word[32*slot + 16 +: 16];
      raw_start <= (word_index == 6'd0) && (slot == 2'd0);
      raw_end <= (word_index == 6'd63) && (slot == 2'd3);
      raw_subband <= (word_index[1:0] == 2'd0) && (slot == 2'd0);
      raw_shift <= word_shift;
    end
  end

  // NORMALIZATION
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= raw_valid;
    end
    if (raw_valid) begin
      point_i <= raw_i << raw_shift;
      point_q <= raw_q << raw_shift;
      point_start <= raw_start;
      point_end <= raw_end;
      point_subband <= raw_subband;
    end
  end

endmodule
