// Selects the functional or the test clock.
module hsr_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  // test_mode is static in every mode, so the select never switches a running clock
  assign clk_out = test_mode ? clk_test : clk_func;

endmodule
