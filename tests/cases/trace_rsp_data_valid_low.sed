# Bit 0 of pc_rsp_data inverted while pc_rsp_valid is low
/^  wire core_rst_n;$/a\
  wire [127:0] pc_rsp_data_bank;
s/^\( *\.pc_rsp_data *\)(pc_rsp_data),$/\1(pc_rsp_data_bank),/
/^  assign scan_out = 8'd0;$/a\
\
  assign pc_rsp_data = pc_rsp_data_bank ^ {127'd0, !pc_rsp_valid};
