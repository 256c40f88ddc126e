// Report staging buffer, 128 entries of 128 bits in two register files
module giu_staging (
  input          clk,
  input          stg_wr_en,
  input  [6:0]   stg_wr_addr,
  input  [127:0] stg_wr_data,
  input          stg_rd_en,
  input  [6:0]   stg_rd_addr,
  output [127:0] stg_rd_data
);

  // Low half
  giu_sram_2p u_low (
    .clk     (clk),
    .rd_en   (stg_rd_en),
    .rd_addr (stg_rd_addr),
    .rd_data (stg_rd_data[63:0]),
    .wr_en   (stg_wr_en),
    .wr_addr (stg_wr_addr),
    .wr_data (stg_wr_data[63:0])
  );

  // High half
  giu_sram_2p u_high (
    .clk     (clk),
    .rd_en   (stg_rd_en),
    .rd_addr (stg_rd_addr),
    .rd_data (stg_rd_data[127:64]),
    .wr_en   (stg_wr_en),
    .wr_addr (stg_wr_addr),
    .wr_data (stg_wr_data[127:64])
  );

endmodule
