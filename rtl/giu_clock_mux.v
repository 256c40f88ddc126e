// APB clock select, clk in test mode
module giu_clock_mux (
  input  clk,
  input  pclk,
  input  test_mode,
  output clk_out
);

  wire functional_mode;

  assign functional_mode = ~test_mode;

  // One AO22 cell carries both clocks, so the clock tree sees a single mux
  // stage and synthesis has nothing to restructure. The select is static.
  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (pclk),
    .B2 (functional_mode),
    .Y  (clk_out)
  );

endmodule
