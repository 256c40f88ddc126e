# sts_busy one clk cycle late once the core reset has ended, and as before during the reset
/^  wire core_rst_n;$/a\
  wire sts_busy_early;\
  reg  sts_busy_late;
s/^\( *\.sts_busy *\)(sts_busy)$/\1(sts_busy_early)/
/^  assign scan_out = 8'd0;$/a\
\
  always @(posedge clk)\
    sts_busy_late <= sts_busy_early;\
\
  assign sts_busy = core_rst_n ? sts_busy_late : sts_busy_early;
