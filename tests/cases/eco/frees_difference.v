// A difference that drops the present next state, so that its driver is freed, and ties one input low.
module eco1_difference(bresp_next, write_index_n, write_state_n, bresp_next_eco);
  input bresp_next;
  input [3:0] write_index_n;
  input [1:0] write_state_n;
  output bresp_next_eco;
  NAND2x1_ASAP7_75t_R _01_ (
    .Y(bresp_next_eco),
    .A(write_state_n[0]),
    .B(1'b0)
  );
endmodule
