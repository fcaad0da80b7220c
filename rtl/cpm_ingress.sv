// Estimate port: landing register, skid buffer, symbol framing and configuration capture.
module cpm_ingress (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        est_valid,
  output logic        est_ready,
  input  logic [63:0] est_data,
  input  logic [4:0]  est_antenna,
  input  logic [7:0]  est_symbol,
  input  logic        cfg_enable,
  input  logic [5:0]  cfg_antennas,
  input  logic [3:0]  cfg_average,
  input  logic [1:0]  cfg_offsets,
  input  logic [15:0] cfg_step,
  input  logic [24:0] cfg_thresh,
  input  logic [19:0] cfg_gains,
  input  logic [15:0] cfg_ratio,
  input  logic        buffer_free,
  input  logic        sweep,
  output logic        config_invalid,
  output logic [5:0]  symbol_antennas,
  output logic [3:0]  symbol_average,
  output logic [1:0]  symbol_offsets,
  output logic [15:0] symbol_step,
  output logic [24:0] symbol_thresh,
  output logic [19:0] symbol_gains,
  output logic [15:0] symbol_ratio,
  output logic        out_valid,
  output logic        out_valid_next,
  output logic [63:0] out_data,
  output logic [4:0]  out_antenna,
  output logic [7:0]  out_symbol,
  output logic        out_first,
  input  logic        out_ready,
  output logic        active
);

  // LANDING REGISTER
  // The port's data lands with no logic in front, and est_valid through a single AND.
  logic        ready;
  logic        accept;
  logic        in_symbol;
  logic        land_valid;
  logic        land_first;
  logic [63:0] land_data;
  logic [4:0]  land_antenna;
  logic [7:0]  land_symbol;

  assign est_ready = ready && !core_rst;
  assign accept = est_valid && ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= accept;
    end
    if (accept) begin
      land_data <= est_data;
      land_antenna <= est_antenna;
      land_symbol <= est_symbol;
      land_first <= !in_symbol;
    end
  end

  // SKID BUFFER
  // Three entries behind the landing register. With a registered ready they are enough for one beat a
  // cycle, and they hold every beat in flight when the front end stops taking them.
  logic [77:0] entry [3];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        pop;
  logic [77:0] head;

  assign out_valid = (count != 2'd0);
  assign pop = out_valid && out_ready;
  assign count_next = count + 2'(land_valid) - 2'(pop);
  assign out_valid_next = (count_next != 2'd0);
  assign {out_first, out_symbol, out_antenna, out_data} = head;

  always_comb begin
    case (read_pointer)
      2'd0: head = entry[0];
      2'd1: head = entry[1];
      default: head = entry[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      count <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      count <= count_next;
      if (land_valid) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
    end
    if (land_valid) begin
      entry[write_pointer] <= {land_first, land_symbol, land_antenna, land_data};
    end
  end

  // SYMBOL FRAMING
  // Every next state is worked out twice from registers, for a cycle with a beat and one without, and
  // est_valid only selects between them, so it stays one gate from each register it reaches.
  logic        config_valid;
  logic        start_allowed;
  logic        room;
  logic [15:0] beat_count;
  logic [15:0] symbol_beats;
  logic        final_beat;
  logic        in_symbol_taken;
  logic        in_symbol_next;
  logic        ready_taken;
  logic        ready_idle;
  logic        capture_taken;
  logic        capture_idle;
  logic        capture;

  always_comb begin
    case (cfg_average)
      4'd1, 4'd2, 4'd4, 4'd6, 4'd8, 4'd10, 4'd12: config_valid = (cfg_antennas != 6'd0) && (cfg_antennas <= 6'd32);
      default: config_valid = 1'b0;
    endcase
  end

  assign start_allowed = cfg_enable && config_valid && buffer_free && !sweep;
  assign room = (32'(count_next) + 32'(est_ready) <= 32'd2);
  assign final_beat = in_symbol && (beat_count + 16'd1 == symbol_beats);
  assign in_symbol_taken = ready ? !final_beat : in_symbol;
  assign in_symbol_next = est_valid ? in_symbol_taken : in_symbol;
  assign ready_taken = room && (in_symbol_taken || start_allowed);
  assign ready_idle = room && (in_symbol || start_allowed);
  assign capture_taken = !in_symbol_taken && start_allowed;
  assign capture_idle = !in_symbol && start_allowed;
  assign capture = est_valid ? capture_taken : capture_idle;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_symbol <= 1'b0;
      ready <= 1'b0;
      config_invalid <= 1'b0;
    end else begin
      in_symbol <= in_symbol_next;
      ready <= est_valid ? ready_taken : ready_idle;
      config_invalid <= !config_valid;
    end
    if (accept) begin
      beat_count <= in_symbol ? beat_count + 16'd1 : 16'd1;
    end
    symbol_beats <= 16'(symbol_antennas * symbol_average) << 7;
  end

  // CONFIGURATION CAPTURE
  // While a first beat may be taken in the next cycle these registers follow the configuration, and the
  // accepted beat freezes them. They then hold the very values that allowed est_ready.
  always_ff @(posedge clk) begin
    if (capture) begin
      symbol_antennas <= cfg_antennas;
      symbol_average <= cfg_average;
      symbol_offsets <= cfg_offsets;
      symbol_step <= cfg_step;
      symbol_thresh <= cfg_thresh;
      symbol_gains <= cfg_gains;
      symbol_ratio <= cfg_ratio;
    end
  end

  assign active = in_symbol || land_valid || out_valid;

endmodule
