// Buffer ownership, search and pass control, and the hand-over of each symbol to the back end.
module cpm_sequencer #(
  parameter int LANES = 10
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        sweep,
  output logic        buffer_free,
  output logic        fill_buffer,
  input  logic        claim,
  input  logic        claim_buffer,
  input  logic [7:0]  claim_tag,
  input  logic [5:0]  symbol_antennas,
  input  logic [1:0]  symbol_offsets,
  input  logic [15:0] symbol_step,
  input  logic [24:0] symbol_thresh,
  input  logic [19:0] symbol_gains,
  input  logic [15:0] symbol_ratio,
  input  logic        tag_error,
  input  logic        tag_error_buffer,
  input  logic        fill_done,
  input  logic        fill_done_buffer,
  output logic        search_run,
  output logic        search_buffer,
  output logic [5:0]  search_antennas,
  output logic [15:0] search_step,
  output logic        pass_start,
  output logic [2:0]  pass,
  input  logic        read_strobe,
  input  logic        pass_done,
  output logic        profile_busy,
  input  logic        be_idle,
  input  logic        fp_release,
  output logic        be_load,
  output logic [5:0]  be_antennas,
  output logic [1:0]  be_offsets,
  output logic [1:0]  be_comb,
  output logic [5:0]  be_occasion,
  output logic        be_tag_error,
  output logic [24:0] be_thresh,
  output logic [19:0] be_gains,
  output logic [15:0] be_ratio,
  output logic        ev_symbol_done,
  output logic        ev_tag_error,
  output logic        search_busy,
  output logic [31:0] search_cycles
);

  localparam int PASSES = (24 + LANES - 1) / LANES;

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    FULL,
    SEARCHED
  } buffer_state_t;

  typedef enum logic [2:0] {
    IDLE,
    WARM,
    STREAM,
    NEXT,
    HOLD
  } search_state_t;

  typedef struct packed {
    logic [5:0]  antennas;
    logic [1:0]  offsets;
    logic [15:0] step;
    logic [24:0] thresh;
    logic [19:0] gains;
    logic [15:0] ratio;
    logic [7:0]  tag;
    logic        tag_error;
  } symbol_config_t;

  // BUFFERS
  buffer_state_t  buffer_state [2];
  symbol_config_t buffer_config [2];
  logic           oldest_full;
  logic           search_take;
  logic           take_buffer;

  assign buffer_free = (buffer_state[0] == FREE) || (buffer_state[1] == FREE);
  assign fill_buffer = (buffer_state[0] == FREE) ? 1'b0 : 1'b1;

  // The older of two full buffers goes first.
  always_comb begin
    if ((buffer_state[0] == FULL) && (buffer_state[1] == FULL)) begin
      take_buffer = oldest_full;
    end else begin
      take_buffer = (buffer_state[1] == FULL);
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (core_rst) begin
        buffer_state[buffer] <= FREE;
      end else if (claim && (claim_buffer == 1'(buffer))) begin
        buffer_state[buffer] <= FILLING;
      end else if (fill_done && (fill_done_buffer == 1'(buffer))) begin
        buffer_state[buffer] <= FULL;
      end else if (search_take && (take_buffer == 1'(buffer))) begin
        buffer_state[buffer] <= SEARCHED;
      end else if (pass_done && (pass == 3'(PASSES - 1)) && (search_buffer == 1'(buffer))) begin
        buffer_state[buffer] <= FREE;
      end
      if (claim && (claim_buffer == 1'(buffer))) begin
        buffer_config[buffer].antennas <= symbol_antennas;
        buffer_config[buffer].offsets <= symbol_offsets;
        buffer_config[buffer].step <= symbol_step;
        buffer_config[buffer].thresh <= symbol_thresh;
        buffer_config[buffer].gains <= symbol_gains;
        buffer_config[buffer].ratio <= symbol_ratio;
        buffer_config[buffer].tag <= claim_tag;
        buffer_config[buffer].tag_error <= tag_error && (tag_error_buffer == 1'(buffer));
      end else if (tag_error && (tag_error_buffer == 1'(buffer))) begin
        buffer_config[buffer].tag_error <= 1'b1;
      end
    end
    if (fill_done && (buffer_state[!fill_done_buffer] != FULL)) begin
      oldest_full <= fill_done_buffer;
    end
  end

  // TAG ERROR EVENT
  // One pulse per symbol, when its last word is in the history.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ev_tag_error <= 1'b0;
    end else begin
      ev_tag_error <= fill_done && buffer_config[fill_done_buffer].tag_error;
    end
  end

  // SEARCH
  // A search starts when a buffer is full and the first-path unit has released the profile. The buffer is
  // freed after the last pass, but the profile stays with the search until the back end is idle.
  search_state_t  state;
  symbol_config_t search_config;
  logic           profile_free;
  logic           last_pass;

  assign search_take = (state == IDLE) && profile_free && !sweep && ((buffer_state[0] == FULL) || (buffer_state[1] == FULL));
  assign last_pass = (pass == 3'(PASSES - 1));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
      search_run <= 1'b0;
      pass_start <= 1'b0;
      pass <= 3'd0;
      profile_free <= 1'b1;
      profile_busy <= 1'b0;
      be_load <= 1'b0;
      ev_symbol_done <= 1'b0;
    end else begin
      pass_start <= (state == WARM) || (state == NEXT);
      be_load <= 1'b0;
      ev_symbol_done <= 1'b0;
      case (state)
        IDLE: begin
          if (search_take) begin
            state <= WARM;
            search_run <= 1'b1;
            pass <= 3'd0;
            profile_free <= 1'b0;
            profile_busy <= 1'b1;
          end
        end
        WARM: begin
          state <= STREAM;
        end
        STREAM: begin
          if (pass_done) begin
            if (last_pass) begin
              state <= HOLD;
              search_run <= 1'b0;
            end else begin
              state <= NEXT;
              pass <= pass + 3'd1;
            end
          end
        end
        NEXT: begin
          state <= STREAM;
        end
        HOLD: begin
          if (be_idle) begin
            state <= IDLE;
            be_load <= 1'b1;
            ev_symbol_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (fp_release) begin
        profile_free <= 1'b1;
        profile_busy <= 1'b0;
      end
    end
    if (search_take) begin
      search_config <= buffer_config[take_buffer];
      search_buffer <= take_buffer;
    end
  end

  assign search_antennas = search_config.antennas;
  assign search_step = search_config.step;
  assign search_busy = (state != IDLE);

  // BACK-END SET
  // The values are valid with be_load, and stay so until the next search starts.
  assign be_antennas = search_config.antennas;
  assign be_offsets = search_config.offsets;
  assign be_comb = search_config.tag[1:0];
  assign be_occasion = search_config.tag[7:2];
  assign be_tag_error = search_config.tag_error;
  assign be_thresh = search_config.thresh;
  assign be_gains = search_config.gains;
  assign be_ratio = search_config.ratio;

  // SEARCH LENGTH
  // Counted from the edge of the first history read of pass 0 to the last profile write of the last pass.
  logic        counting;
  logic [31:0] cycle_count;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      counting <= 1'b0;
      search_cycles <= '0;
    end else if (!counting && read_strobe && (pass == 3'd0) && (state == STREAM)) begin
      counting <= 1'b1;
    end else if (counting && pass_done && last_pass) begin
      counting <= 1'b0;
      search_cycles <= cycle_count + 32'd1;
    end
    if (!counting) begin
      cycle_count <= 32'd1;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  // RULES
  // The front end and the search never hold one buffer.
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !(claim && (buffer_state[claim_buffer] != FREE)));
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !(fill_done && (buffer_state[fill_done_buffer] != FILLING)));
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !(search_take && (buffer_state[take_buffer] != FULL)));

endmodule
