// Calibration memories, their sweep and AXI access, and the phasor multiply on the search stream.
module cpm_calibrate (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_en,
  input  logic        search_run,
  output logic        sweep,
  input  logic        cal_read,
  input  logic [4:0]  cal_antenna,
  input  logic [3:0]  cal_subband,
  input  logic        point_valid,
  input  logic [15:0] point_i,
  input  logic [15:0] point_q,
  input  logic        point_start,
  input  logic        point_end,
  input  logic        point_subband,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_start,
  output logic        out_end,
  input  logic        cal_req,
  input  logic        cal_we,
  input  logic [8:0]  cal_addr,
  input  logic [31:0] cal_wdata,
  input  logic        axi_in_reset,
  output logic        cal_ack,
  output logic [31:0] cal_rdata
);

  localparam logic [31:0] UNITY = 32'h0000_7fff;  // c = 32767, s = 0

  function automatic logic [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // UNIT CLOCK
  // The enable is set while the core is in reset, so the gate is already open for the sweep's first write.
  logic request_held;
  logic access_busy;
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge clk) begin
    gate_enable <= core_rst || sweep || search_run || request_held || access_busy;
  end

  cpm_clock_gate calibrate_gate (
    .clk(clk),
    .en(gate_enable | core_rst),
    .test_en(test_en),
    .gclk(gated_clk)
  );

  // SWEEP
  logic [7:0] sweep_address;

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      sweep <= 1'b1;
      sweep_address <= 8'd0;
    end else if (sweep) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweep <= 1'b0;
      end
    end
  end

  // AXI REQUEST
  // At most one request is held, in ungated registers because the request pulse comes with no warning.
  // It runs only when no search and no sweep runs and the gate is open, and it is dropped without an
  // answer when either domain enters reset.
  logic        request_we;
  logic [8:0]  request_address;
  logic [31:0] request_data;
  logic        access_start;
  logic        access_issued;
  logic        access_done;
  logic        access_memory;

  assign access_start = request_held && gate_enable && !search_run && !sweep && !axi_in_reset;
  assign access_busy = access_issued || access_done;

  always_ff @(posedge clk) begin
    if (core_rst || axi_in_reset) begin
      request_held <= 1'b0;
    end else if (cal_req) begin
      request_held <= 1'b1;
    end else if (access_start) begin
      request_held <= 1'b0;
    end
    if (cal_req) begin
      request_we <= cal_we;
      request_address <= cal_addr;
      request_data <= cal_wdata;
    end
  end

  // MEMORY REGISTERS
  logic [1:0]  memory_ce;
  logic [1:0]  memory_we;
  logic [7:0]  memory_address [2];
  logic [31:0] memory_write_data [2];
  logic [31:0] memory_read_data [2];
  logic [1:0]  search_hit;
  logic [1:0]  access_hit;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      search_hit[half] = cal_read && (cal_antenna[4] == 1'(half));
      access_hit[half] = access_start && (request_address[8] == 1'(half));
    end
  end

  for (genvar half = 0; half < 2; half++) begin : memories
    always_ff @(posedge gated_clk) begin
      if (core_rst) begin
        memory_ce[half] <= 1'b0;
      end else begin
        memory_ce[half] <= sweep || search_hit[half] || access_hit[half];
      end
      if (sweep) begin
        memory_we[half] <= 1'b1;
        memory_address[half] <= sweep_address;
        memory_write_data[half] <= UNITY;
      end else if (search_hit[half]) begin
        memory_we[half] <= 1'b0;
        memory_address[half] <= {cal_antenna[3:0], cal_subband};
      end else if (access_hit[half]) begin
        memory_we[half] <= request_we;
        memory_address[half] <= request_address[7:0];
        memory_write_data[half] <= request_data;
      end
    end

    cpm_sram_256x32 memory (
      .clk(gated_clk),
      .ce_in(memory_ce[half]),
      .we_in(memory_we[half]),
      .addr_in(memory_address[half]),
      .wd_in(memory_write_data[half]),
      .rd_out(memory_read_data[half])
    );
  end

  // READ DATA
  logic        search_issued;
  logic        search_returned;
  logic        search_memory;
  logic [31:0] phasor_read;

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      search_issued <= 1'b0;
      search_returned <= 1'b0;
      access_issued <= 1'b0;
      access_done <= 1'b0;
      cal_ack <= 1'b0;
    end else begin
      search_issued <= cal_read;
      search_returned <= search_issued;
      access_issued <= access_start;
      access_done <= access_issued && !axi_in_reset;
      cal_ack <= access_done && !axi_in_reset;
    end
    if (search_issued) begin
      search_memory <= memory_ce[1];
    end
    if (access_start) begin
      access_memory <= request_address[8];
    end
    if (search_returned) begin
      phasor_read <= memory_read_data[search_memory];
    end
    if (access_done) begin
      cal_rdata <= memory_read_data[access_memory];
    end
  end

  // PHASOR SELECT
  // The phasor read for a subband is held from the subband's first point until the next subband starts.
  logic signed [15:0] phasor_c;
  logic signed [15:0] phasor_s;
  logic signed [15:0] hold_c;
  logic signed [15:0] hold_s;
  logic               input_valid;
  logic signed [15:0] input_i;
  logic signed [15:0] input_q;
  logic signed [15:0] input_c;
  logic signed [15:0] input_s;
  logic               input_start;
  logic               input_end;

  assign phasor_c = point_subband ? phasor_read[15:0] : hold_c;
  assign phasor_s = point_subband ? phasor_read[31:16] : hold_s;

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= point_valid;
    end
    if (point_valid) begin
      hold_c <= phasor_c;
      hold_s <= phasor_s;
      input_i <= point_i;
      input_q <= point_q;
      input_c <= phasor_c;
      input_s <= phasor_s;
      input_start <= point_start;
      input_end <= point_end;
    end
  end

  // MULTIPLY, FIRST STAGE
  // The phasor is cut into four unsigned 3-bit slices and a signed 4-bit top slice. This stage forms the
  // real and imaginary sums for each slice.
  localparam int SLICES = 5;

  logic signed [4:0]  c_slice [SLICES];
  logic signed [4:0]  s_slice [SLICES];
  logic               partial_valid;
  logic signed [21:0] partial_i [SLICES];
  logic signed [21:0] partial_q [SLICES];
  logic               partial_start;
  logic               partial_end;

  always_comb begin
    for (int slice = 0; slice < SLICES - 1; slice++) begin
      c_slice[slice] = signed'({2'b00, input_c[3*slice +: 3]});
      s_slice[slice] = signed'({2'b00, input_s[3*slice +: 3]});
    end
    c_slice[SLICES-1] = 5'(signed'(input_c[15:12]));
    s_slice[SLICES-1] = 5'(signed'(input_s[15:12]));
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= input_valid;
    end
    if (input_valid) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        partial_i[slice] <= 22'(input_i * c_slice[slice]) - 22'(input_q * s_slice[slice]);
        partial_q[slice] <= 22'(input_i * s_slice[slice]) + 22'(input_q * c_slice[slice]);
      end
      partial_start <= input_start;
      partial_end <= input_end;
    end
  end

  // MULTIPLY, SECOND STAGE
  // The weighted slice sums are reduced to a sum word and a carry word by three rows of full adders.
  logic [33:0] term_i [SLICES];
  logic [33:0] term_q [SLICES];
  logic [33:0] save_i [SLICES-1];
  logic [33:0] save_q [SLICES-1];
  logic [33:0] add_i [SLICES-1];
  logic [33:0] add_q [SLICES-1];
  logic        product_valid;
  logic [33:0] product_sum_i;
  logic [33:0] product_carry_i;
  logic [33:0] product_sum_q;
  logic [33:0] product_carry_q;
  logic        product_start;
  logic        product_end;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      term_i[slice] = 34'(partial_i[slice]) << (3 * slice);
      term_q[slice] = 34'(partial_q[slice]) << (3 * slice);
    end
    save_i[0] = term_i[0];
    save_q[0] = term_q[0];
    add_i[0] = term_i[1];
    add_q[0] = term_q[1];
    for (int row = 0; row < SLICES - 2; row++) begin
      save_i[row + 1] = save_i[row] ^ add_i[row] ^ term_i[row + 2];
      save_q[row + 1] = save_q[row] ^ add_q[row] ^ term_q[row + 2];
      add_i[row + 1] = ((save_i[row] & add_i[row]) | (save_i[row] & term_i[row + 2]) | (add_i[row] & term_i[row + 2])) << 1;
      add_q[row + 1] = ((save_q[row] & add_q[row]) | (save_q[row] & term_q[row + 2]) | (add_q[row] & term_q[row + 2])) << 1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
    if (partial_valid) begin
      product_sum_i <= save_i[SLICES-2];
      product_carry_i <= add_i[SLICES-2];
      product_sum_q <= save_q[SLICES-2];
      product_carry_q <= add_q[SLICES-2];
      product_start <= partial_start;
      product_end <= partial_end;
    end
  end

  // SCALE AND SATURATE
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
    if (product_valid) begin
      out_i <= saturate16(18'((product_sum_i + product_carry_i) >> 15));
      out_q <= saturate16(18'((product_sum_q + product_carry_q) >> 15));
      out_start <= product_start;
      out_end <= product_end;
    end
  end

endmodule
