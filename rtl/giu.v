// Gram-inverse tracking updater, top level
module giu #(
  parameter LANES = 4
) (
  input          clk,
  input          rst_n,
  input          pclk,
  input          presetn,

  input          rpt_valid,
  input          rpt_first,
  input          rpt_last,
  input  [127:0] rpt_data,
  output         rpt_ready,

  input          pc_req_valid,
  input  [3:0]   pc_req_subband,
  input  [3:0]   pc_req_row,
  input  [1:0]   pc_req_col,
  input          pc_req_last,
  output         pc_req_ready,
  output         pc_rsp_valid,
  output [127:0] pc_rsp_data,
  output [7:0]   pc_rsp_exp,

  output         sts_irq,
  output         sts_busy,
  output         sts_commit,
  output [3:0]   sts_commit_subband,

  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,

  input          test_mode,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // Clocks and resets
  wire apb_clk;
  wire core_rst_n;
  wire core_ready_rst_n;
  wire apb_rst_n;
  wire apb_ready_rst_n;

  giu_clock_mux u_apb_clock_mux (
    .clk       (clk),
    .pclk      (pclk),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  giu_reset_sync u_core_reset_sync (
    .clk             (clk),
    .rst_n_in        (rst_n),
    .test_mode       (test_mode),
    .rst_n_out       (core_rst_n),
    .ready_rst_n_out (core_ready_rst_n)
  );

  giu_reset_sync u_apb_reset_sync (
    .clk             (apb_clk),
    .rst_n_in        (presetn),
    .test_mode       (test_mode),
    .rst_n_out       (apb_rst_n),
    .ready_rst_n_out (apb_ready_rst_n)
  );

  // Configuration and flags
  wire         cfg_valid;
  wire [255:0] cfg_lambda;
  wire [95:0]  cfg_chexp;
  wire [15:0]  cfg_floor;
  wire [15:0]  cfg_limit;
  wire [15:0]  cfg_rebuild_req;
  wire         flag_header_error;
  wire         flag_framing_error;
  wire         flag_event_error;
  wire         flag_pass_discarded;
  wire         flag_pivot_raised;

  // Events and staging
  wire         evt_valid;
  wire [1:0]   evt_kind;
  wire [3:0]   evt_user;
  wire         evt_ready;
  wire         stg_release;
  wire [3:0]   stg_release_subband;
  wire         stg_wr_en;
  wire [6:0]   stg_wr_addr;
  wire [127:0] stg_wr_data;
  wire         stg_rd_en;
  wire [6:0]   stg_rd_addr;
  wire [127:0] stg_rd_data;

  // Channel memory
  wire         chn_en;
  wire         chn_we;
  wire [3:0]   chn_subband;
  wire [3:0]   chn_user;
  wire [2:0]   chn_group;
  wire [127:0] chn_wdata;
  wire [127:0] chn_rdata;

  // Inverse memory
  wire         upd_rd_valid;
  wire [3:0]   upd_rd_subband;
  wire         upd_rd_copy;
  wire [3:0]   upd_rd_row;
  wire [1:0]   upd_rd_col;
  wire         upd_rd_grant;
  wire [127:0] upd_rd_data;
  wire         upd_wr_valid;
  wire [3:0]   upd_wr_subband;
  wire [3:0]   upd_wr_row;
  wire [1:0]   upd_wr_col;
  wire [127:0] upd_wr_data;
  wire [3:0]   wq_count;
  wire [15:0]  wr_pending;
  wire         set_y_valid;
  wire [3:0]   set_y_subband;
  wire [15:0]  set_y_mask;
  wire [7:0]   set_y_exp;
  wire [3:0]   set_y_lmax;
  wire         flip_valid;
  wire [3:0]   flip_subband;
  wire [15:0]  flip_pending;
  wire [3:0]   st_subband;
  wire         st_ptr;
  wire [15:0]  st_mask_x;
  wire [7:0]   st_exp_x;
  wire [3:0]   st_lmax_x;

  // Report ingress
  giu_ingress u_ingress (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .ready_rst_n         (core_ready_rst_n),
    .scan_en             (scan_en),
    .cfg_valid           (cfg_valid),
    .rpt_valid           (rpt_valid),
    .rpt_first           (rpt_first),
    .rpt_last            (rpt_last),
    .rpt_data            (rpt_data),
    .rpt_ready           (rpt_ready),
    .evt_valid           (evt_valid),
    .evt_kind            (evt_kind),
    .evt_user            (evt_user),
    .evt_ready           (evt_ready),
    .stg_release         (stg_release),
    .stg_release_subband (stg_release_subband),
    .stg_wr_en           (stg_wr_en),
    .stg_wr_addr         (stg_wr_addr),
    .stg_wr_data         (stg_wr_data),
    .flag_header_error   (flag_header_error),
    .flag_framing_error  (flag_framing_error)
  );

  giu_staging u_staging (
    .clk         (clk),
    .stg_wr_en   (stg_wr_en),
    .stg_wr_addr (stg_wr_addr),
    .stg_wr_data (stg_wr_data),
    .stg_rd_en   (stg_rd_en),
    .stg_rd_addr (stg_rd_addr),
    .stg_rd_data (stg_rd_data)
  );

  giu_chan_bank u_chan_bank (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .chn_en      (chn_en),
    .chn_we      (chn_we),
    .chn_subband (chn_subband),
    .chn_user    (chn_user),
    .chn_group   (chn_group),
    .chn_wdata   (chn_wdata),
    .chn_rdata   (chn_rdata)
  );

  giu_inv_bank u_inv_bank (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .ready_rst_n        (core_ready_rst_n),
    .scan_en            (scan_en),
    .pc_req_valid       (pc_req_valid),
    .pc_req_subband     (pc_req_subband),
    .pc_req_row         (pc_req_row),
    .pc_req_col         (pc_req_col),
    .pc_req_last        (pc_req_last),
    .pc_req_ready       (pc_req_ready),
    .pc_rsp_valid       (pc_rsp_valid),
    .pc_rsp_data        (pc_rsp_data),
    .pc_rsp_exp         (pc_rsp_exp),
    .upd_rd_valid       (upd_rd_valid),
    .upd_rd_subband     (upd_rd_subband),
    .upd_rd_copy        (upd_rd_copy),
    .upd_rd_row         (upd_rd_row),
    .upd_rd_col         (upd_rd_col),
    .upd_rd_grant       (upd_rd_grant),
    .upd_rd_data        (upd_rd_data),
    .upd_wr_valid       (upd_wr_valid),
    .upd_wr_subband     (upd_wr_subband),
    .upd_wr_row         (upd_wr_row),
    .upd_wr_col         (upd_wr_col),
    .upd_wr_data        (upd_wr_data),
    .wq_count           (wq_count),
    .wr_pending         (wr_pending),
    .set_y_valid        (set_y_valid),
    .set_y_subband      (set_y_subband),
    .set_y_mask         (set_y_mask),
    .set_y_exp          (set_y_exp),
    .set_y_lmax         (set_y_lmax),
    .flip_valid         (flip_valid),
    .flip_subband       (flip_subband),
    .flip_pending       (flip_pending),
    .st_subband         (st_subband),
    .st_ptr             (st_ptr),
    .st_mask_x          (st_mask_x),
    .st_exp_x           (st_exp_x),
    .st_lmax_x          (st_lmax_x),
    .sts_commit         (sts_commit),
    .sts_commit_subband (sts_commit_subband)
  );

  // Registers and crossings
  giu_apb u_apb (
    .apb_clk             (apb_clk),
    .apb_rst_n           (apb_rst_n),
    .apb_ready_rst_n     (apb_ready_rst_n),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .cfg_valid           (cfg_valid),
    .cfg_lambda          (cfg_lambda),
    .cfg_chexp           (cfg_chexp),
    .cfg_floor           (cfg_floor),
    .cfg_limit           (cfg_limit),
    .cfg_rebuild_req     (cfg_rebuild_req),
    .sts_irq             (sts_irq),
    .flag_header_error   (flag_header_error),
    .flag_framing_error  (flag_framing_error),
    .flag_event_error    (flag_event_error),
    .flag_pass_discarded (flag_pass_discarded),
    .flag_pivot_raised   (flag_pivot_raised)
  );

  // Compute core
  giu_core #(
    .LANES (LANES)
  ) u_core (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .cfg_valid           (cfg_valid),
    .cfg_lambda          (cfg_lambda),
    .cfg_chexp           (cfg_chexp),
    .cfg_floor           (cfg_floor),
    .cfg_limit           (cfg_limit),
    .cfg_rebuild_req     (cfg_rebuild_req),
    .evt_valid           (evt_valid),
    .evt_kind            (evt_kind),
    .evt_user            (evt_user),
    .evt_ready           (evt_ready),
    .stg_release         (stg_release),
    .stg_release_subband (stg_release_subband),
    .stg_rd_en           (stg_rd_en),
    .stg_rd_addr         (stg_rd_addr),
    .stg_rd_data         (stg_rd_data),
    .chn_en              (chn_en),
    .chn_we              (chn_we),
    .chn_subband         (chn_subband),
    .chn_user            (chn_user),
    .chn_group           (chn_group),
    .chn_wdata           (chn_wdata),
    .chn_rdata           (chn_rdata),
    .upd_rd_valid        (upd_rd_valid),
    .upd_rd_subband      (upd_rd_subband),
    .upd_rd_copy         (upd_rd_copy),
    .upd_rd_row          (upd_rd_row),
    .upd_rd_col          (upd_rd_col),
    .upd_rd_grant        (upd_rd_grant),
    .upd_rd_data         (upd_rd_data),
    .upd_wr_valid        (upd_wr_valid),
    .upd_wr_subband      (upd_wr_subband),
    .upd_wr_row          (upd_wr_row),
    .upd_wr_col          (upd_wr_col),
    .upd_wr_data         (upd_wr_data),
    .wq_count            (wq_count),
    .wr_pending          (wr_pending),
    .set_y_valid         (set_y_valid),
    .set_y_subband       (set_y_subband),
    .set_y_mask          (set_y_mask),
    .set_y_exp           (set_y_exp),
    .set_y_lmax          (set_y_lmax),
    .flip_valid          (flip_valid),
    .flip_subband        (flip_subband),
    .flip_pending        (flip_pending),
    .st_subband          (st_subband),
    .st_ptr              (st_ptr),
    .st_mask_x           (st_mask_x),
    .st_exp_x            (st_exp_x),
    .st_lmax_x           (st_lmax_x),
    .flag_event_error    (flag_event_error),
    .flag_pass_discarded (flag_pass_discarded),
    .flag_pivot_raised   (flag_pivot_raised),
    .sts_busy            (sts_busy)
  );

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
