// Single-port 256 x 128 memory
module giu_sram_sp (
  input          clk,
  input          en,
  input          we,
  input  [7:0]   addr,
  input  [127:0] wdata,
  output [127:0] rdata
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
