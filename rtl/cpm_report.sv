// Report unit: queues report words and offers them on the report port.
module cpm_report (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_en,
  input  logic        tk_valid,
  input  logic [63:0] tk_word,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        rp_free,
  output logic        rp_busy,
  output logic [31:0] reports_count
);

  // With the port register this holds the 12 words that the tracker hands out as credits.
  localparam int SLOTS = 11;
  localparam logic [3:0] LAST_SLOT = 4'(SLOTS - 1);

  // PORT REGISTER
  // The port register is refilled only on the cycle after it empties, so rpt_ready drives nothing but the
  // valid and free flops. The words of a symbol come two cycles apart, so the gap costs no throughput.
  logic        out_valid;
  logic        take;
  logic [63:0] queue [SLOTS];
  logic [63:0] head;
  logic [3:0]  read_index;
  logic [3:0]  write_index;
  logic [3:0]  count;
  logic        pop;
  logic        direct;
  logic        push;

  assign rpt_valid = out_valid && !core_rst;
  assign take = rpt_valid && rpt_ready;
  assign pop = !out_valid && count != 4'd0;
  assign direct = !out_valid && count == 4'd0 && tk_valid;
  assign push = tk_valid && !direct;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop || direct || (out_valid && !rpt_ready);
    end
  end

  always_comb begin
    head = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (read_index == 4'(slot)) begin
        head = queue[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      rpt_data <= head;
    end else if (direct) begin
      rpt_data <= tk_word;
    end
  end

  // QUEUE
  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_index] <= tk_word;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_index <= read_index == LAST_SLOT ? 4'd0 : read_index + 4'd1;
      end
      if (push) begin
        write_index <= write_index == LAST_SLOT ? 4'd0 : write_index + 4'd1;
      end
      if (push && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !push) begin
        count <= count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      rp_free <= 1'b0;
    end else begin
      rp_free <= take;
    end
  end

  assign rp_busy = out_valid || count != 4'd0;

  // WORD COUNT
  // The free pulse is already the flop one cycle ahead of the count, so it opens the gate.
  logic gclk;

  cpm_clock_gate u_gate (
    .clk     (clk),
    .en      (rp_free | core_rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      reports_count <= '0;
    end else if (rp_free) begin
      reports_count <= reports_count + 32'd1;
    end
  end

  // CHECKS
  // The tracker never has more words in flight than it was given credits for, and a word that finds the
  // unit empty is offered on the next cycle.
  assert property (@(posedge clk) disable iff (core_rst) push |-> count != 4'(SLOTS) || pop);
  assert property (@(posedge clk) disable iff (core_rst) direct |=> rpt_valid);

endmodule
