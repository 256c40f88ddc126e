// Reset synchronizer, asserted asynchronously and released on the second edge
module giu_reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out,
  output ready_rst_n_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Second chain for the ready outputs
  // It keeps the AND in front of each ready port off the main reset net and its buffer tree.
  // The two chains may release one cycle apart, which is harmless because each ready register
  // is held low by the main reset.
  reg ready_stage1;
  reg ready_stage2;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      ready_stage1 <= 1'b0;
      ready_stage2 <= 1'b0;
    end else begin
      ready_stage1 <= 1'b1;
      ready_stage2 <= ready_stage1;
    end
  end

  // Scan controls the reset directly from the port
  // The bypass is one AO22 cell, so synthesis cannot fold the raw reset into the logic behind
  // it, and with test_mode low the raw reset reaches nothing but the two chains.
  wire functional_mode;

  assign functional_mode = ~test_mode;

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (rst_n_in),
    .A2 (test_mode),
    .B1 (stage2),
    .B2 (functional_mode),
    .Y  (rst_n_out)
  );

  // The ready copy has no scan bypass, because it gates only the ready ports and a bypass
  // would put the raw reset on their timed paths.
  assign ready_rst_n_out = ready_stage2;

endmodule
