// Change of ECO 1 to the write response: a write to a read-only register in W_DECODE answers SLVERR.
module eco1_difference (
  input  logic       bresp_next,     // present next state of axi_bresp[1]
  input  logic [3:0] write_index_n,  // inverted outputs of write_index[3:0]
  input  logic [1:0] write_state_n,  // inverted outputs of write_state
  output logic       bresp_next_eco
);

  logic [3:0] index;
  logic [1:0] state;
  logic       read_only;

  assign index = ~write_index_n;
  assign state = ~write_state_n;

  // Out of the map, or in the calibration window, the present next state already holds SLVERR, so the
  // word index's low four bits alone pick STATUS, SYMBOLS, TAG_ERRORS, REPORTS and SEARCH_CYCLES.
  assign read_only = index == 4'd8 || index == 4'd11 || index == 4'd12 || index == 4'd13 || index == 4'd14;
  assign bresp_next_eco = bresp_next || (state == 2'd1 && read_only);

endmodule
