// Test clock mux built from kit cells, so that constraints can name its pins
module clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  INVx2_ASAP7_75t_L u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  // Functional clock on A1, test clock on B1
  AO22x2_ASAP7_75t_L u_cell (
    .A1(functional_clock),
    .A2(select_n),
    .B1(test_clock),
    .B2(select),
    .Y(clock_out)
  );

endmodule
