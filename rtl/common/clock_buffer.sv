// Named clock buffer for the divider's output stage
module clock_buffer (
  input  logic clock_in,
  output logic clock_out
);

  BUFx4_ASAP7_75t_L u_cell (
    .A(clock_in),
    .Y(clock_out)
  );

endmodule
