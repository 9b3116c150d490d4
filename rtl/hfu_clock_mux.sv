// Functional or test clock select

module hfu_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  // Select statically: test_mode is held constant within each mode, so the
  // mux never switches while either clock runs.
  assign clk_out = test_mode ? clk_test : clk_func;

endmodule
