// Clock mux for test
module cell_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk_out
);

  // Select is static in each mode, so a plain mux needs no glitch protection.
  assign clk_out = select_test ? test_clk : func_clk;

endmodule
