module acs_test_mux (
  input  logic test_mode,
  input  logic test_value,
  input  logic func_value,
  output logic selected
);

  logic test_mode_n;

  // kit cells, so that case analysis of test_mode cuts the test arc in func mode
  INVx1_ASAP7_75t_R u_invert (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1(test_mode),
    .A2(test_value),
    .B1(test_mode_n),
    .B2(func_value),
    .Y (selected)
  );

endmodule
