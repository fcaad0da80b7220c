// AXI4-Lite register file with the crossing between axi_clk and the core clock.
module cpm_axi_regs (
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_en,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  // Address bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_irq,
  output logic        cfg_enable,
  output logic [5:0]  cfg_antennas,
  output logic [3:0]  cfg_average,
  output logic [1:0]  cfg_offsets,
  output logic [15:0] cfg_step,
  output logic [24:0] cfg_thresh,
  output logic [19:0] cfg_gains,
  output logic [15:0] cfg_ratio,
  input  logic        st_frontend_busy,
  input  logic        st_search_busy,
  input  logic        st_backend_busy,
  input  logic        st_config_invalid,
  input  logic        st_sweep,
  input  logic [31:0] reports_count,
  input  logic [31:0] search_cycles,
  input  logic        ev_symbol_done,
  input  logic        ev_tag_error,
  output logic        cal_req,
  output logic        cal_we,
  output logic [8:0]  cal_addr,
  output logic [31:0] cal_wdata,
  input  logic        cal_ack,
  input  logic [31:0] cal_rdata,
  output logic        axi_in_reset
);

  // REGISTER MAP
  // Word index, address bits 11:2. Bit 9 of the index selects the calibration window.
  localparam logic [9:0] REG_CTRL = 10'd0;
  localparam logic [9:0] REG_SYMBOL = 10'd1;
  localparam logic [9:0] REG_STEP = 10'd2;
  localparam logic [9:0] REG_THRESH = 10'd3;
  localparam logic [9:0] REG_GAINS = 10'd4;
  localparam logic [9:0] REG_RATIO = 10'd5;
  localparam logic [9:0] REG_STATUS = 10'd8;
  localparam logic [9:0] REG_IRQ_ENABLE = 10'd9;
  localparam logic [9:0] REG_IRQ_STATUS = 10'd10;
  localparam logic [9:0] REG_SYMBOLS = 10'd11;
  localparam logic [9:0] REG_TAG_ERRORS = 10'd12;
  localparam logic [9:0] REG_REPORTS = 10'd13;
  localparam logic [9:0] REG_SEARCH_CYCLES = 10'd14;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    W_IDLE,
    W_DECODE,
    W_CAL,
    W_RESP
  } write_state_t;

  typedef enum logic [2:0] {
    R_IDLE,
    R_DECODE,
    R_FETCH,
    R_CAL,
    R_RESP
  } read_state_t;

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_WRITE,
    OWNER_READ
  } owner_t;

  function automatic logic in_map(input logic [9:0] index);
    case (index)
      REG_CTRL, REG_SYMBOL, REG_STEP, REG_THRESH, REG_GAINS, REG_RATIO: in_map = 1'b1;
      REG_STATUS, REG_IRQ_ENABLE, REG_IRQ_STATUS, REG_SYMBOLS, REG_TAG_ERRORS: in_map = 1'b1;
      REG_REPORTS, REG_SEARCH_CYCLES: in_map = 1'b1;
      default: in_map = index[9];
    endcase
  endfunction

  // RESET MIRROR
  // The core cancels a waiting calibration access from the reset's first cycle on, not from its
  // registered copy alone, so that no access can start in the two clk cycles between them.
  logic axi_rst_seen;

  always_ff @(posedge axi_clk) begin
    axi_rst_seen <= axi_rst;
  end

  assign axi_in_reset = axi_rst || axi_rst_seen;

  // AXI CLOCK PHASE
  // The toggle changes on every axi_clk edge, so the core sees it differ from its own copy exactly in
  // the first clk cycle of each axi_clk cycle.
  logic axi_phase;
  logic phase_seen;
  logic axi_cycle_start;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= !axi_phase;
    end
  end

  always_ff @(posedge clk) begin
    phase_seen <= axi_phase;
  end

  assign axi_cycle_start = axi_phase ^ phase_seen;

  // CORE EVENTS
  // Each event flips a toggle in the clk domain. The AXI side counts every difference once and copies
  // the toggle as its acknowledgement. Only the AXI reset clears both, since a core reset must not make
  // a difference appear, and an event that has already happened is still counted.
  logic symbol_toggle;
  logic tag_toggle;
  logic symbol_seen;
  logic tag_seen;
  logic symbol_event;
  logic tag_event;

  always_ff @(posedge clk) begin
    if (axi_rst) begin
      symbol_toggle <= 1'b0;
      tag_toggle <= 1'b0;
    end else begin
      symbol_toggle <= symbol_toggle ^ ev_symbol_done;
      tag_toggle <= tag_toggle ^ ev_tag_error;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      symbol_seen <= 1'b0;
      tag_seen <= 1'b0;
    end else begin
      symbol_seen <= symbol_toggle;
      tag_seen <= tag_toggle;
    end
  end

  assign symbol_event = symbol_toggle != symbol_seen;
  assign tag_event = tag_toggle != tag_seen;

  // CLOCK GATE
  write_state_t write_state;
  read_state_t  read_state;
  logic         active;
  logic         gclk;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      active <= 1'b0;
    end else begin
      active <= axi_awvalid | axi_wvalid | axi_arvalid | symbol_event | tag_event
                | (write_state != W_IDLE) | (read_state != R_IDLE);
    end
  end

  cpm_clock_gate u_gate (
    .clk     (axi_clk),
    .en      (active | axi_rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // CALIBRATION REQUEST, CORE SIDE
  // The request strobe lasts one axi_clk cycle and is taken only in the first clk cycle of it. The
  // completion, an answer or SLVERR for a core reset, flips a toggle and is held for the AXI side.
  logic        cal_strobe;
  logic        take_request;
  logic        cal_busy;
  logic        done_toggle;
  logic        done_error;
  logic [31:0] done_rdata;

  assign take_request = cal_strobe && axi_cycle_start;

  always_ff @(posedge clk) begin
    if (axi_rst) begin
      cal_req <= 1'b0;
      cal_busy <= 1'b0;
      done_toggle <= 1'b0;
      done_error <= 1'b0;
    end else begin
      cal_req <= take_request && !core_rst;
      if (take_request && core_rst) begin
        done_toggle <= !done_toggle;
        done_error <= 1'b1;
      end else if (take_request) begin
        cal_busy <= 1'b1;
      end else if (cal_busy && cal_ack) begin
        cal_busy <= 1'b0;
        done_toggle <= !done_toggle;
        done_error <= 1'b0;
      end else if (cal_busy && core_rst) begin
        cal_busy <= 1'b0;
        done_toggle <= !done_toggle;
        done_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cal_busy && cal_ack) begin
      done_rdata <= cal_rdata;
    end
  end

  // CALIBRATION REQUEST, AXI SIDE
  // One access owns the request at a time. A write and a read waiting together go write first, which
  // is their order of acceptance.
  owner_t      cal_owner;
  logic        done_seen;
  logic        done_event;
  logic        write_waiting;
  logic        read_waiting;
  logic        launch_write;
  logic        launch_read;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [9:0]  read_index;

  assign write_waiting = write_state == W_CAL && cal_owner != OWNER_WRITE;
  assign read_waiting = read_state == R_CAL && cal_owner != OWNER_READ;
  assign launch_write = write_waiting && cal_owner == OWNER_NONE;
  assign launch_read = read_waiting && cal_owner == OWNER_NONE && !write_waiting;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_toggle;
    end
  end

  assign done_event = done_toggle != done_seen;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      cal_owner <= OWNER_NONE;
      cal_strobe <= 1'b0;
    end else begin
      cal_strobe <= launch_write || launch_read;
      if (launch_write) begin
        cal_owner <= OWNER_WRITE;
      end else if (launch_read) begin
        cal_owner <= OWNER_READ;
      end else if (done_event) begin
        cal_owner <= OWNER_NONE;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (launch_write) begin
      cal_we <= 1'b1;
      cal_addr <= write_index[8:0];
    end else if (launch_read) begin
      cal_we <= 1'b0;
      cal_addr <= read_index[8:0];
    end
  end

  assign cal_wdata = write_data;

  // WRITE CHANNEL
  logic write_ready;
  logic write_accept;
  logic write_apply;
  logic bvalid_q;

  assign axi_awready = write_ready && !axi_rst;
  assign axi_wready = write_ready && !axi_rst;
  assign write_accept = axi_awready && axi_awvalid && axi_wvalid;
  assign write_apply = write_state == W_DECODE && !write_index[9];
  assign axi_bvalid = bvalid_q && !axi_rst;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= !write_ready && write_state == W_IDLE && axi_awvalid && axi_wvalid;
    end
  end

  always_ff @(posedge gclk) begin
    if (write_accept) begin
      write_index <= axi_awaddr[11:2];
      write_data <= axi_wdata;
      write_strb <= axi_wstrb;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_state <= W_IDLE;
      bvalid_q <= 1'b0;
    end else begin
      case (write_state)
        W_IDLE: begin
          if (write_accept) begin
            write_state <= W_DECODE;
          end
        end
        W_DECODE: begin
          if (write_index[9] && write_strb == 4'hf) begin
            write_state <= W_CAL;
          end else begin
            write_state <= W_RESP;
            bvalid_q <= 1'b1;
          end
        end
        W_CAL: begin
          if (done_event && cal_owner == OWNER_WRITE) begin
            write_state <= W_RESP;
            bvalid_q <= 1'b1;
          end
        end
        default: begin
          if (axi_bready) begin
            write_state <= W_IDLE;
            bvalid_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (write_state == W_DECODE) begin
      axi_bresp <= write_apply && in_map(write_index) ? OKAY : SLVERR;
    end else if (done_event && cal_owner == OWNER_WRITE) begin
      axi_bresp <= done_error ? SLVERR : OKAY;
    end
  end

  // CONFIGURATION REGISTERS
  logic [4:0]  gain_a1;
  logic [4:0]  gain_a2;
  logic [4:0]  gain_b1;
  logic [4:0]  gain_b2;
  logic [1:0]  irq_enable;
  logic [28:0] take;
  logic [28:0] keep;

  assign take = {{5{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};
  assign keep = ~take;

  always_ff @(posedge gclk) begin
    if (axi_rst) begin
      cfg_enable <= 1'b0;
      cfg_antennas <= 6'd32;
      cfg_average <= 4'd12;
      cfg_offsets <= 2'd3;
      cfg_step <= 16'h0100;
      cfg_thresh <= '0;
      gain_a1 <= 5'd2;
      gain_a2 <= 5'd16;
      gain_b1 <= 5'd6;
      gain_b2 <= 5'd16;
      cfg_ratio <= '0;
      irq_enable <= '0;
    end else if (write_apply) begin
      case (write_index)
        REG_CTRL: begin
          cfg_enable <= (cfg_enable & keep[0]) | (write_data[0] & take[0]);
        end
        REG_SYMBOL: begin
          cfg_antennas <= (cfg_antennas & keep[5:0]) | (write_data[5:0] & take[5:0]);
          cfg_average <= (cfg_average & keep[11:8]) | (write_data[11:8] & take[11:8]);
          cfg_offsets <= (cfg_offsets & keep[17:16]) | (write_data[17:16] & take[17:16]);
        end
        REG_STEP: begin
          cfg_step <= (cfg_step & keep[15:0]) | (write_data[15:0] & take[15:0]);
        end
        REG_THRESH: begin
          cfg_thresh <= (cfg_thresh & keep[24:0]) | (write_data[24:0] & take[24:0]);
        end
        REG_GAINS: begin
          gain_a1 <= (gain_a1 & keep[4:0]) | (write_data[4:0] & take[4:0]);
          gain_a2 <= (gain_a2 & keep[12:8]) | (write_data[12:8] & take[12:8]);
          gain_b1 <= (gain_b1 & keep[20:16]) | (write_data[20:16] & take[20:16]);
          gain_b2 <= (gain_b2 & keep[28:24]) | (write_data[28:24] & take[28:24]);
        end
        REG_RATIO: begin
          cfg_ratio <= (cfg_ratio & keep[15:0]) | (write_data[15:0] & take[15:0]);
        end
        REG_IRQ_ENABLE: begin
          irq_enable <= (irq_enable & keep[1:0]) | (write_data[1:0] & take[1:0]);
        end
        default: begin
        end
      endcase
    end
  end

  assign cfg_gains = {gain_b2, gain_b1, gain_a2, gain_a1};

  // INTERRUPT AND EVENT COUNTERS
  // An event seen on one axi_clk edge is counted on the next, behind the unit clock gate that it opens.
  // An event and a clearing write that meet on one edge leave the bit set.
  logic        symbol_pending;
  logic        tag_pending;
  logic [1:0]  irq_status;
  logic [1:0]  irq_clear;
  logic [31:0] symbols_count;
  logic [31:0] tag_errors_count;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      symbol_pending <= 1'b0;
      tag_pending <= 1'b0;
    end else begin
      symbol_pending <= symbol_event;
      tag_pending <= tag_event;
    end
  end

  assign irq_clear = write_apply && write_index == REG_IRQ_STATUS && write_strb[0] ? write_data[1:0] : 2'b00;

  always_ff @(posedge gclk) begin
    if (axi_rst) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {tag_pending, symbol_pending};
    end
  end

  always_ff @(posedge gclk) begin
    if (axi_rst) begin
      symbols_count <= '0;
    end else if (symbol_pending) begin
      symbols_count <= symbols_count + 32'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (axi_rst) begin
      tag_errors_count <= '0;
    end else if (tag_pending) begin
      tag_errors_count <= tag_errors_count + 32'd1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      axi_irq <= 1'b0;
    end else begin
      axi_irq <= |(irq_status & irq_enable);
    end
  end

  // READ CHANNEL
  logic        read_ready;
  logic        read_accept;
  logic        rvalid_q;
  logic [31:0] read_value;

  assign axi_arready = read_ready && !axi_rst;
  assign read_accept = axi_arready && axi_arvalid;
  assign axi_rvalid = rvalid_q && !axi_rst;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= !read_ready && read_state == R_IDLE && axi_arvalid;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_accept) begin
      read_index <= axi_araddr[11:2];
    end
  end

  // A read waits one cycle after its decode, so that a write accepted with it has been applied.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      read_state <= R_IDLE;
      rvalid_q <= 1'b0;
    end else begin
      case (read_state)
        R_IDLE: begin
          if (read_accept) begin
            read_state <= R_DECODE;
          end
        end
        R_DECODE: begin
          read_state <= read_index[9] ? R_CAL : R_FETCH;
        end
        R_FETCH: begin
          read_state <= R_RESP;
          rvalid_q <= 1'b1;
        end
        R_CAL: begin
          if (done_event && cal_owner == OWNER_READ) begin
            read_state <= R_RESP;
            rvalid_q <= 1'b1;
          end
        end
        default: begin
          if (axi_rready) begin
            read_state <= R_IDLE;
            rvalid_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_comb begin
    read_value = '0;
    case (read_index)
      REG_CTRL: read_value[0] = cfg_enable;
      REG_SYMBOL: begin
        read_value[5:0] = cfg_antennas;
        read_value[11:8] = cfg_average;
        read_value[17:16] = cfg_offsets;
      end
      REG_STEP: read_value[15:0] = cfg_step;
      REG_THRESH: read_value[24:0] = cfg_thresh;
      REG_GAINS: begin
        read_value[4:0] = gain_a1;
        read_value[12:8] = gain_a2;
        read_value[20:16] = gain_b1;
        read_value[28:24] = gain_b2;
      end
      REG_RATIO: read_value[15:0] = cfg_ratio;
      REG_STATUS: begin
        read_value[0] = st_frontend_busy;
        read_value[1] = st_search_busy;
        read_value[2] = st_backend_busy;
        read_value[3] = core_rst;
        read_value[4] = st_config_invalid;
        read_value[5] = st_sweep;
      end
      REG_IRQ_ENABLE: read_value[1:0] = irq_enable;
      REG_IRQ_STATUS: read_value[1:0] = irq_status;
      REG_SYMBOLS: read_value = symbols_count;
      REG_TAG_ERRORS: read_value = tag_errors_count;
      REG_REPORTS: read_value = reports_count;
      REG_SEARCH_CYCLES: read_value = search_cycles;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (read_state == R_FETCH) begin
      axi_rdata <= read_value;
      axi_rresp <= in_map(read_index) ? OKAY : SLVERR;
    end else if (done_event && cal_owner == OWNER_READ) begin
      axi_rdata <= done_error ? 32'd0 : done_rdata;
      axi_rresp <= done_error ? SLVERR : OKAY;
    end
  end

  // CHECKS
  // Core events come at least four clk cycles apart, so each is acknowledged before the next.
  assert property (@(posedge clk) disable iff (axi_rst) ev_symbol_done |-> symbol_toggle == symbol_seen);
  assert property (@(posedge clk) disable iff (axi_rst) ev_tag_error |-> tag_toggle == tag_seen);
  assert property (@(posedge axi_clk) disable iff (axi_rst) done_event |-> cal_owner != OWNER_NONE);
  assert property (@(posedge clk) disable iff (axi_rst) take_request |-> !cal_busy);

  // The calibration address stays put while its access is outstanding.
  assert property (@(posedge axi_clk) disable iff (axi_rst) cal_owner == OWNER_WRITE |-> cal_addr == write_index[8:0]);
  assert property (@(posedge axi_clk) disable iff (axi_rst) cal_owner == OWNER_READ |-> cal_addr == read_index[8:0]);

endmodule
