// Every capture of the staging read data follows a cycle with the read enabled
module staging_read_check (
  input clk,
  input core_rst_n,
  input scan_en,
  input op_cap_stg,
  input stg_rd_en
);

  reg started = 1'b0;
  reg read_before = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    read_before <= stg_rd_en;
  end

  // Scan shift opens every clock gate, and sign-off holds it low
  always @(*) begin
    assume (!scan_en);
    if (!started)
      assume (!core_rst_n);
    else
      assert (!op_cap_stg || read_before);
  end

endmodule

bind giu_seq staging_read_check u_staging_read_check (
  .clk        (clk),
  .core_rst_n (core_rst_n),
  .scan_en    (scan_en),
  .op_cap_stg (op_cap_stg),
  .stg_rd_en  (stg_rd_en)
);
