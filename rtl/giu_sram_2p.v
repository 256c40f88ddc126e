// Two-port 128 x 64 register file, one read and one write port
module giu_sram_2p (
  input         clk,
  input         rd_en,
  input  [6:0]  rd_addr,
  output [63:0] rd_data,
  input         wr_en,
  input  [6:0]  wr_addr,
  input  [63:0] wr_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
