// Clock select between the core clock and a shift phase

module sdm_clock_mux (
  input  logic clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = test_mode ? test_clk : clk;

endmodule
