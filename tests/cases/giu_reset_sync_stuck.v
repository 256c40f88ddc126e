// Reset synchronizer stuck released: registers never see their reset
module giu_reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out,
  output ready_rst_n_out
);

  assign rst_n_out = 1'b1;
  assign ready_rst_n_out = 1'b1;

endmodule
