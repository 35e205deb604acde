// Clock mux for test mode

module lid_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  // select only changes with test_mode, which is static in every mode
  sg13g2_mux2_1 u_mux (
    .A0(clk_func),
    .A1(clk_test),
    .S (test_mode),
    .X (clk_out)
  );

endmodule
