// Archerfish-CPM: uplink carrier-phase positioning measurement unit.
module archerfish_cpm #(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        est_valid,
  output logic        est_ready,
  input  logic [63:0] est_data,
  input  logic [4:0]  est_antenna,
  input  logic [7:0]  est_symbol,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_irq,
  input  logic        test_mode,
  input  logic        scan_en,
  // The scan chains are stitched into the netlist after placement, so the RTL leaves scan_in unread.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  // RESETS
  logic core_rst;
  logic axi_rst;
  logic test_en;

  assign test_en = scan_en;
  assign scan_out = '0;

  cpm_reset_sync core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  cpm_reset_sync axi_reset_sync (
    .clk(axi_clk),
    .rst_n(axi_rst_n),
    .test_mode(test_mode),
    .rst(axi_rst)
  );

  // REGISTER FILE
  logic        cfg_enable;
  logic [5:0]  cfg_antennas;
  logic [3:0]  cfg_average;
  logic [1:0]  cfg_offsets;
  logic [15:0] cfg_step;
  logic [24:0] cfg_thresh;
  logic [19:0] cfg_gains;
  logic [15:0] cfg_ratio;
  logic        st_frontend_busy;
  logic        st_search_busy;
  logic        st_backend_busy;
  logic        st_config_invalid;
  logic        st_sweep;
  logic [31:0] reports_count;
  logic [31:0] search_cycles;
  logic        ev_symbol_done;
  logic        ev_tag_error;
  logic        cal_req;
  logic        cal_we;
  logic [8:0]  cal_addr;
  logic [31:0] cal_wdata;
  logic        cal_ack;
  logic [31:0] cal_rdata;
  logic        axi_in_reset;

  cpm_axi_regs registers (
    .axi_clk(axi_clk),
    .axi_rst(axi_rst),
    .clk(clk),
    .core_rst(core_rst),
    .test_en(test_en),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_irq(axi_irq),
    .cfg_enable(cfg_enable),
    .cfg_antennas(cfg_antennas),
    .cfg_average(cfg_average),
    .cfg_offsets(cfg_offsets),
    .cfg_step(cfg_step),
    .cfg_thresh(cfg_thresh),
    .cfg_gains(cfg_gains),
    .cfg_ratio(cfg_ratio),
    .st_frontend_busy(st_frontend_busy),
    .st_search_busy(st_search_busy),
    .st_backend_busy(st_backend_busy),
    .st_config_invalid(st_config_invalid),
    .st_sweep(st_sweep),
    .reports_count(reports_count),
    .search_cycles(search_cycles),
    .ev_symbol_done(ev_symbol_done),
    .ev_tag_error(ev_tag_error),
    .cal_req(cal_req),
    .cal_we(cal_we),
    .cal_addr(cal_addr),
    .cal_wdata(cal_wdata),
    .cal_ack(cal_ack),
    .cal_rdata(cal_rdata),
    .axi_in_reset(axi_in_reset)
  );

  // INGRESS
  logic        buffer_free;
  logic        ingress_active;
  logic [5:0]  symbol_antennas;
  logic [3:0]  symbol_average;
  logic [1:0]  symbol_offsets;
  logic [15:0] symbol_step;
  logic [24:0] symbol_thresh;
  logic [19:0] symbol_gains;
  logic [15:0] symbol_ratio;
  logic        beat_valid;
  logic        beat_valid_next;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic [4:0]  beat_antenna;
  logic [7:0]  beat_symbol;
  logic        beat_first;

  cpm_ingress ingress (
    .clk(clk),
    .core_rst(core_rst),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_antenna(est_antenna),
    .est_symbol(est_symbol),
    .cfg_enable(cfg_enable),
    .cfg_antennas(cfg_antennas),
    .cfg_average(cfg_average),
    .cfg_offsets(cfg_offsets),
    .cfg_step(cfg_step),
    .cfg_thresh(cfg_thresh),
    .cfg_gains(cfg_gains),
    .cfg_ratio(cfg_ratio),
    .buffer_free(buffer_free),
    .sweep(st_sweep),
    .config_invalid(st_config_invalid),
    .symbol_antennas(symbol_antennas),
    .symbol_average(symbol_average),
    .symbol_offsets(symbol_offsets),
    .symbol_step(symbol_step),
    .symbol_thresh(symbol_thresh),
    .symbol_gains(symbol_gains),
    .symbol_ratio(symbol_ratio),
    .out_valid(beat_valid),
    .out_valid_next(beat_valid_next),
    .out_data(beat_data),
    .out_antenna(beat_antenna),
    .out_symbol(beat_symbol),
    .out_first(beat_first),
    .out_ready(beat_ready),
    .active(ingress_active)
  );

  // FRONT END
  logic         fill_buffer;
  logic         claim;
  logic         claim_buffer;
  logic [7:0]   claim_tag;
  logic         tag_error;
  logic         tag_error_buffer;
  logic         write_valid;
  logic         write_buffer;
  logic [2:0]   write_bank;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         exponent_valid;
  logic         exponent_buffer;
  logic [4:0]   exponent_antenna;
  logic [3:0]   exponent_value;
  logic         fill_done;
  logic         fill_done_buffer;
  logic         frontend_active;
  logic         frontend_busy;

  cpm_frontend frontend (
    .clk(clk),
    .core_rst(core_rst),
    .test_en(test_en),
    .in_valid(beat_valid),
    .in_valid_next(beat_valid_next),
    .in_ready(beat_ready),
    .in_data(beat_data),
    .in_antenna(beat_antenna),
    .in_symbol(beat_symbol),
    .in_first(beat_first),
    .symbol_antennas(symbol_antennas),
    .symbol_average(symbol_average),
    .fill_buffer(fill_buffer),
    .claim(claim),
    .claim_buffer(claim_buffer),
    .claim_tag(claim_tag),
    .tag_error(tag_error),
    .tag_error_buffer(tag_error_buffer),
    .write_valid(write_valid),
    .write_buffer(write_buffer),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .exponent_valid(exponent_valid),
    .exponent_buffer(exponent_buffer),
    .exponent_antenna(exponent_antenna),
    .exponent_value(exponent_value),
    .fill_done(fill_done),
    .fill_done_buffer(fill_done_buffer),
    .gate_enable(frontend_active),
    .busy(frontend_busy)
  );

  assign st_frontend_busy = ingress_active || frontend_busy;

  // SEQUENCER
  logic        search_run;
  logic        search_buffer;
  logic [5:0]  search_antennas;
  logic [15:0] search_step;
  logic        pass_start;
  logic [2:0]  pass;
  logic        read_strobe;
  logic        pass_done;
  logic        profile_busy;
  logic        be_idle;
  logic        fp_release;
  logic        be_load;
  logic [5:0]  be_antennas;
  logic [1:0]  be_offsets;
  logic [1:0]  be_comb;
  logic [5:0]  be_occasion;
  logic        be_tag_error;
  logic [24:0] be_thresh;
  logic [19:0] be_gains;
  logic [15:0] be_ratio;

  cpm_sequencer #(
    .LANES(LANES)
  ) sequencer (
    .clk(clk),
    .core_rst(core_rst),
    .sweep(st_sweep),
    .buffer_free(buffer_free),
    .fill_buffer(fill_buffer),
    .claim(claim),
    .claim_buffer(claim_buffer),
    .claim_tag(claim_tag),
    .symbol_antennas(symbol_antennas),
    .symbol_offsets(symbol_offsets),
    .symbol_step(symbol_step),
    .symbol_thresh(symbol_thresh),
    .symbol_gains(symbol_gains),
    .symbol_ratio(symbol_ratio),
    .tag_error(tag_error),
    .tag_error_buffer(tag_error_buffer),
    .fill_done(fill_done),
    .fill_done_buffer(fill_done_buffer),
    .search_run(search_run),
    .search_buffer(search_buffer),
    .search_antennas(search_antennas),
    .search_step(search_step),
    .pass_start(pass_start),
    .pass(pass),
    .read_strobe(read_strobe),
    .pass_done(pass_done),
    .profile_busy(profile_busy),
    .be_idle(be_idle),
    .fp_release(fp_release),
    .be_load(be_load),
    .be_antennas(be_antennas),
    .be_offsets(be_offsets),
    .be_comb(be_comb),
    .be_occasion(be_occasion),
    .be_tag_error(be_tag_error),
    .be_thresh(be_thresh),
    .be_gains(be_gains),
    .be_ratio(be_ratio),
    .ev_symbol_done(ev_symbol_done),
    .ev_tag_error(ev_tag_error),
    .search_busy(st_search_busy),
    .search_cycles(search_cycles)
  );

  // HISTORY
  logic         cal_read;
  logic [4:0]   cal_antenna;
  logic [3:0]   cal_subband;
  logic         point_valid;
  logic [15:0]  point_i;
  logic [15:0]  point_q;
  logic         point_start;
  logic         point_end;
  logic         point_subband;
  logic [127:0] search_exponents;

  cpm_history history (
    .clk(clk),
    .core_rst(core_rst),
    .test_en(test_en),
    .frontend_active(frontend_active),
    .search_run(search_run),
    .write_valid(write_valid),
    .write_buffer(write_buffer),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .exponent_valid(exponent_valid),
    .exponent_buffer(exponent_buffer),
    .exponent_antenna(exponent_antenna),
    .exponent_value(exponent_value),
    .pass_start(pass_start),
    .search_buffer(search_buffer),
    .search_antennas(search_antennas),
    .read_strobe(read_strobe),
    .cal_read(cal_read),
    .cal_antenna(cal_antenna),
    .cal_subband(cal_subband),
    .point_valid(point_valid),
    .point_i(point_i),
    .point_q(point_q),
    .point_start(point_start),
    .point_end(point_end),
    .point_subband(point_subband),
    .search_exponents(search_exponents)
  );

  // CALIBRATION
  logic        cal_sweep;
  logic        stream_valid;
  logic [15:0] stream_i;
  logic [15:0] stream_q;
  logic        stream_start;
  logic        stream_end;

  cpm_calibrate calibrate (
    .clk(clk),
    .core_rst(core_rst),
    .test_en(test_en),
    .search_run(search_run),
    .sweep(cal_sweep),
    .cal_read(cal_read),
    .cal_antenna(cal_antenna),
    .cal_subband(cal_subband),
    .point_valid(point_valid),
    .point_i(point_i),
    .point_q(point_q),
    .point_start(point_start),
    .point_end(point_end),
    .point_subband(point_subband),
    .out_valid(stream_valid),
    .out_i(stream_i),
    .out_q(stream_q),
    .out_start(stream_start),
    .out_end(stream_end),
    .cal_req(cal_req),
    .cal_we(cal_we),
    .cal_addr(cal_addr),
    .cal_wdata(cal_wdata),
    .axi_in_reset(axi_in_reset),
    .cal_ack(cal_ack),
    .cal_rdata(cal_rdata)
  );

  // BROADCAST AND LANES
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][15:0] lane_i;
  logic [LANES-1:0][15:0] lane_q;
  logic [LANES-1:0]       lane_start;
  logic [LANES-1:0]       lane_end;
  logic [LANES-1:0][2:0]  lane_pass;
  logic [LANES-1:0][15:0] lane_step;
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][9:0]  result_i;
  logic [LANES-1:0][9:0]  result_q;

  cpm_broadcast #(
    .LANES(LANES)
  ) broadcast (
    .clk(clk),
    .core_rst(core_rst),
    .test_en(test_en),
    .search_run(search_run),
    .in_valid(stream_valid),
    .in_i(stream_i),
    .in_q(stream_q),
    .in_start(stream_start),
    .in_end(stream_end),
    .pass(pass),
    .step(search_step),
    .lane_valid(lane_valid),
    .lane_i(lane_i),
    .lane_q(lane_q),
    .lane_start(lane_start),
    .lane_end(lane_end),
    .lane_pass(lane_pass),
    .lane_step(lane_step)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    cpm_lane #(
      .LANES(LANES),
      .INDEX(lane)
    ) correlator (
      .clk(clk),
      .core_rst(core_rst),
      .test_en(test_en),
      .search_run(search_run),
      .in_valid(lane_valid[lane]),
      .in_i(lane_i[lane]),
      .in_q(lane_q[lane]),
      .in_start(lane_start[lane]),
      .in_end(lane_end[lane]),
      .pass(lane_pass[lane]),
      .step(lane_step[lane]),
      .result_valid(result_valid[lane]),
      .result_i(result_i[lane]),
      .result_q(result_q[lane])
    );
  end

  // PROFILE
  logic         prof_rd_en;
  logic [5:0]   prof_rd_addr;
  logic [255:0] prof_rd_data;
  logic [599:0] pwr_flat;

  cpm_profile #(
    .LANES(LANES)
  ) profile (
    .clk(clk),
    .core_rst(core_rst),
    .test_en(test_en),
    .search_run(search_run),
    .profile_busy(profile_busy),
    .pass_start(pass_start),
    .pass(pass),
    .search_antennas(search_antennas),
    .search_exponents(search_exponents),
    .lane_valid(result_valid),
    .lane_i(result_i),
    .lane_q(result_q),
    .pass_done(pass_done),
    .prof_rd_en(prof_rd_en),
    .prof_rd_addr(prof_rd_addr),
    .prof_rd_data(prof_rd_data),
    .pwr_flat(pwr_flat)
  );

  // BACK END
  logic        fp_busy;
  logic        tk_credit;
  logic        fp_valid;
  logic [4:0]  fp_antenna;
  logic        fp_measured;
  logic [11:0] fp_vi;
  logic [11:0] fp_vq;
  logic [3:0]  fp_exponent;
  logic        fp_last;
  logic [5:0]  bs_antennas;
  logic [1:0]  bs_offsets;
  logic [1:0]  bs_comb;
  logic [5:0]  bs_occasion;
  logic        bs_tag_error;
  logic [19:0] bs_gains;
  logic [15:0] bs_ratio;
  logic        ph_valid;
  logic [4:0]  ph_antenna;
  logic        ph_measured;
  logic [15:0] ph_phase;
  logic [15:0] ph_mag;
  logic [3:0]  ph_exponent;
  logic        ph_last;
  logic        ph_busy;
  logic        tk_valid;
  logic [63:0] tk_word;
  logic        tk_busy;
  logic        tk_sweep;
  logic        rp_free;
  logic        rp_busy;

  cpm_firstpath firstpath (
    .clk(clk),
    .core_rst(core_rst),
    .test_en(test_en),
    .be_load(be_load),
    .be_antennas(be_antennas),
    .be_offsets(be_offsets),
    .be_comb(be_comb),
    .be_occasion(be_occasion),
    .be_tag_error(be_tag_error),
    .be_thresh(be_thresh),
    .be_gains(be_gains),
    .be_ratio(be_ratio),
    .pwr_flat(pwr_flat),
    .prof_rd_en(prof_rd_en),
    .prof_rd_addr(prof_rd_addr),
    .prof_rd_data(prof_rd_data),
    .fp_release(fp_release),
    .fp_busy(fp_busy),
    .tk_credit(tk_credit),
    .fp_valid(fp_valid),
    .fp_antenna(fp_antenna),
    .fp_measured(fp_measured),
    .fp_vi(fp_vi),
    .fp_vq(fp_vq),
    .fp_exponent(fp_exponent),
    .fp_last(fp_last),
    .bs_antennas(bs_antennas),
    .bs_offsets(bs_offsets),
    .bs_comb(bs_comb),
    .bs_occasion(bs_occasion),
    .bs_tag_error(bs_tag_error),
    .bs_gains(bs_gains),
    .bs_ratio(bs_ratio)
  );

  cpm_phase phase (
    .clk(clk),
    .core_rst(core_rst),
    .test_en(test_en),
    .fp_valid(fp_valid),
    .fp_antenna(fp_antenna),
    .fp_measured(fp_measured),
    .fp_vi(fp_vi),
    .fp_vq(fp_vq),
    .fp_exponent(fp_exponent),
    .fp_last(fp_last),
    .ph_valid(ph_valid),
    .ph_antenna(ph_antenna),
    .ph_measured(ph_measured),
    .ph_phase(ph_phase),
    .ph_mag(ph_mag),
    .ph_exponent(ph_exponent),
    .ph_last(ph_last),
    .ph_busy(ph_busy)
  );

  cpm_tracker tracker (
    .clk(clk),
    .core_rst(core_rst),
    .test_en(test_en),
    .ph_valid(ph_valid),
    .ph_antenna(ph_antenna),
    .ph_measured(ph_measured),
    .ph_phase(ph_phase),
    .ph_mag(ph_mag),
    .ph_exponent(ph_exponent),
    .ph_last(ph_last),
    .bs_antennas(bs_antennas),
    .bs_offsets(bs_offsets),
    .bs_comb(bs_comb),
    .bs_occasion(bs_occasion),
    .bs_tag_error(bs_tag_error),
    .bs_gains(bs_gains),
    .bs_ratio(bs_ratio),
    .be_load(be_load),
    .tk_credit(tk_credit),
    .tk_valid(tk_valid),
    .tk_word(tk_word),
    .rp_free(rp_free),
    .tk_busy(tk_busy),
    .tk_sweep(tk_sweep)
  );

  cpm_report report (
    .clk(clk),
    .core_rst(core_rst),
    .test_en(test_en),
    .tk_valid(tk_valid),
    .tk_word(tk_word),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rp_free(rp_free),
    .rp_busy(rp_busy),
    .reports_count(reports_count)
  );

  // STATUS
  assign be_idle = !fp_busy && !ph_busy && !tk_busy && !rp_busy;
  assign st_backend_busy = !be_idle;
  assign st_sweep = cal_sweep || tk_sweep;

endmodule
