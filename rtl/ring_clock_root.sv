// Clock root
module ring_clock_root (
  input  logic pll_clk,
  input  logic ref_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic core_clk,
  output logic ref_root_clk
);

  // Select the core clock
  cell_clock_mux u_core_mux (
    .func_clk   (pll_clk),
    .test_clk   (scan_clk),
    .select_test(scan_mode),
    .clk_out    (core_clk)
  );

  // Select the reference clock
  cell_clock_mux u_ref_mux (
    .func_clk   (ref_clk),
    .test_clk   (scan_clk),
    .select_test(scan_mode),
    .clk_out    (ref_root_clk)
  );

endmodule
