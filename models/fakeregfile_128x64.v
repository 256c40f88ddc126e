// Behavioural model of the 128 x 64 register file, one read and one masked write port
module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  // A read of the address being written returns the old word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
