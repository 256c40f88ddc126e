# Two gates added to the top: the parity of the accepted report beats, which drives scan_out and so
# changes the ports when its gate is held on, and the first word of a report, which nothing reads
/^  wire core_rst_n;$/i\
  reg         beat_parity;\
  reg  [31:0] first_word;\
  wire        parity_clk;\
  wire        first_word_clk;\

/^  assign scan_out = 8'd0;$/c\
  giu_icg u_parity_icg (.clk(clk), .en(rpt_valid & rpt_ready), .test_en(scan_en), .gclk(parity_clk));\
\
  always @(posedge parity_clk or negedge core_rst_n)\
    if (!core_rst_n)\
      beat_parity <= 1'b0;\
    else\
      beat_parity <= ~beat_parity;\
\
  giu_icg u_first_word_icg (\
    .clk     (clk),\
    .en      (rpt_valid & rpt_ready & rpt_first),\
    .test_en (scan_en),\
    .gclk    (first_word_clk)\
  );\
\
  always @(posedge first_word_clk)\
    first_word <= rpt_data[31:0];\
\
  assign scan_out = {7'd0, beat_parity};
