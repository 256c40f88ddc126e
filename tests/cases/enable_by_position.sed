# A gate on the top with its ports connected by position, whose enable the copies cannot find
/^  assign scan_out = 8'd0;$/i\
  wire spare_clk;\
\
  giu_icg u_spare_icg (clk, rpt_valid, scan_en, spare_clk);\

