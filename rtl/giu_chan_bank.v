// Channel memory: eight macros, subband s in macro s mod 8
module giu_chan_bank (
  input          clk,
  input          core_rst_n,
  input          chn_en,
  input          chn_we,
  input  [3:0]   chn_subband,
  input  [3:0]   chn_user,
  input  [2:0]   chn_group,
  input  [127:0] chn_wdata,
  output [127:0] chn_rdata
);

  wire [7:0]    address;
  wire [1023:0] macro_rdata;
  reg  [2:0]    read_macro;

  assign address = {chn_subband[3], chn_user, chn_group};

  // Macros
  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : gen_macro
      giu_sram_sp u_sram (
        .clk   (clk),
        .en    (chn_en && chn_subband[2:0] == g),
        .we    (chn_we),
        .addr  (address),
        .wdata (chn_wdata),
        .rdata (macro_rdata[g*128 +: 128])
      );
    end
  endgenerate

  // Read select for the next cycle
  always @(posedge clk) begin
    if (!core_rst_n)
      read_macro <= 3'd0;
    else if (chn_en && !chn_we)
      read_macro <= chn_subband[2:0];
  end

  // 8:1 read mux
  assign chn_rdata = macro_rdata[read_macro*128 +: 128];

endmodule
