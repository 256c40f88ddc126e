// Compute core: sequencer, drift monitor, vector registers, lanes, reduce and reciprocal
module giu_core #(
  parameter LANES = 4
) (
  input          clk,
  input          core_rst_n,
  input          scan_en,

  // Configuration
  input          cfg_valid,
  input  [255:0] cfg_lambda,
  input  [95:0]  cfg_chexp,
  input  [15:0]  cfg_floor,
  input  [15:0]  cfg_limit,
  input  [15:0]  cfg_rebuild_req,

  // Ingress and staging
  input          evt_valid,
  input  [1:0]   evt_kind,
  input  [3:0]   evt_user,
  output         evt_ready,
  output         stg_release,
  output [3:0]   stg_release_subband,
  output         stg_rd_en,
  output [6:0]   stg_rd_addr,
  input  [127:0] stg_rd_data,

  // Channel bank
  output         chn_en,
  output         chn_we,
  output [3:0]   chn_subband,
  output [3:0]   chn_user,
  output [2:0]   chn_group,
  output [127:0] chn_wdata,
  input  [127:0] chn_rdata,

  // Inverse bank
  output         upd_rd_valid,
  output [3:0]   upd_rd_subband,
  output         upd_rd_copy,
  output [3:0]   upd_rd_row,
  output [1:0]   upd_rd_col,
  input          upd_rd_grant,
  input  [127:0] upd_rd_data,
  output         upd_wr_valid,
  output [3:0]   upd_wr_subband,
  output [3:0]   upd_wr_row,
  output [1:0]   upd_wr_col,
  output [127:0] upd_wr_data,
  input  [3:0]   wq_count,
  input  [15:0]  wr_pending,
  output         set_y_valid,
  output [3:0]   set_y_subband,
  output [15:0]  set_y_mask,
  output [7:0]   set_y_exp,
  output [3:0]   set_y_lmax,
  output         flip_valid,
  output [3:0]   flip_subband,
  input  [15:0]  flip_pending,
  output [3:0]   st_subband,
  /* verilator lint_off UNUSEDSIGNAL */
  input          st_ptr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [15:0]  st_mask_x,
  input  [7:0]   st_exp_x,
  input  [3:0]   st_lmax_x,

  // Flags and status
  output         flag_event_error,
  output         flag_pass_discarded,
  output         flag_pivot_raised,
  output         sts_busy
);

  // Drift monitor
  wire [15:0] rb_pending;
  wire [3:0]  rb_lowest;
  wire        event_taken;
  wire        rb_release;
  wire [3:0]  rb_release_subband;
  wire        pass_discard;
  wire [3:0]  pass_discard_subband;

  giu_drift u_drift (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .cfg_limit            (cfg_limit),
    .cfg_rebuild_req      (cfg_rebuild_req),
    .event_taken          (event_taken),
    .pass_discard         (pass_discard),
    .pass_discard_subband (pass_discard_subband),
    .rb_release           (rb_release),
    .rb_release_subband   (rb_release_subband),
    .rb_pending           (rb_pending),
    .rb_lowest            (rb_lowest)
  );

  // Issued beat
  wire                op_slot;
  wire                op_valid;
  wire [LANES*26-1:0] op_lane;
  wire                op_cap_inv;
  wire                op_cap_chn;
  wire                op_cap_stg;
  wire [1:0]          op_mem_src;
  wire                op_half;
  wire [2:0]          op_vp_sel;
  wire [2:0]          op_vp_group;
  wire [1:0]          op_vz_group;
  wire [2:0]          op_sx_sel;
  wire [3:0]          op_sx_index;
  wire                op_sy_sel;
  wire                op_arow_we;
  wire [1:0]          op_arow_group;
  wire                op_ajj_check;
  wire                op_hbuf_we;
  wire [2:0]          op_hbuf_word;
  wire                op_hbuf_src;
  wire                tag_valid;
  wire                tag_slot;
  wire [1:0]          tag_kind;
  wire [2:0]          tag_dest;
  wire [3:0]          tag_index;
  wire                tag_buf;
  wire                tag_zero_j;
  wire [3:0]          tag_subband;
  wire [3:0]          tag_row;
  wire [1:0]          tag_col;
  wire                tag_half;
  wire                tag_three;
  wire                tag_last;
  wire [LANES-1:0]    tag_live;

  // Vector side
  wire        g_start;
  wire        g_start_buf;
  wire [15:0] g_start_lambda;
  wire [9:0]  g_start_scale;
  wire        g_norm_req;
  wire        g_norm_buf;
  wire [9:0]  g_norm_scale;
  wire        g_norm_done;
  wire [3:0]  u_j;
  wire [9:0]  u_ex;
  wire        u_buf;
  wire        u_norm_req;
  wire [1:0]  u_norm_dest;
  wire [9:0]  u_norm_scale;
  wire        u_raw_clear;
  wire        u_norm_done;
  wire        s_done;
  wire        t_done;
  wire        ajj_bad;
  wire        aj_valid;
  wire [23:0] aj_mant;
  wire [9:0]  aj_exp;
  wire [9:0]  exp_g;
  wire [9:0]  exp_b;
  wire [9:0]  exp_c;
  wire [9:0]  exp_cp;
  wire [9:0]  exp_t;
  wire [9:0]  exp_r;
  wire [9:0]  exp_ia;
  wire [39:0] draw;
  wire [9:0]  scale_d;
  wire [15:0] lambda;

  // Reduce side
  wire                res_valid;
  wire                res_slot;
  wire [1:0]          res_kind;
  wire [2:0]          res_dest;
  wire [3:0]          res_index;
  wire                res_buf;
  wire                res_zero_j;
  wire [79:0]         res_dot;
  wire [LANES*80-1:0] res_lane;
  wire                lmax_done;
  wire [3:0]          lmax_value;
  wire                piv_rebuild;
  wire                pivot_acc;
  wire                pivot_valid;
  wire [23:0]         pivot_mant;
  wire [9:0]          pivot_exp;
  wire                pivot_drop;
  wire                pivot_raised;

  // Reciprocal
  wire        recip_valid;
  wire        recip_tag;
  wire [15:0] recip_mant;
  wire [9:0]  recip_exp;

  giu_seq #(.LANES(LANES)) u_seq (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .cfg_valid            (cfg_valid),
    .cfg_lambda           (cfg_lambda),
    .cfg_chexp            (cfg_chexp),
    .evt_valid            (evt_valid),
    .evt_kind             (evt_kind),
    .evt_user             (evt_user),
    .evt_ready            (evt_ready),
    .stg_release          (stg_release),
    .stg_release_subband  (stg_release_subband),
    .stg_rd_en            (stg_rd_en),
    .stg_rd_addr          (stg_rd_addr),
    .chn_en               (chn_en),
    .chn_we               (chn_we),
    .chn_subband          (chn_subband),
    .chn_user             (chn_user),
    .chn_group            (chn_group),
    .upd_rd_valid         (upd_rd_valid),
    .upd_rd_subband       (upd_rd_subband),
    .upd_rd_copy          (upd_rd_copy),
    .upd_rd_row           (upd_rd_row),
    .upd_rd_col           (upd_rd_col),
    .upd_rd_grant         (upd_rd_grant),
    .wq_count             (wq_count),
    .wr_pending           (wr_pending),
    .set_y_valid          (set_y_valid),
    .set_y_subband        (set_y_subband),
    .set_y_mask           (set_y_mask),
    .set_y_exp            (set_y_exp),
    .set_y_lmax           (set_y_lmax),
    .flip_valid           (flip_valid),
    .flip_subband         (flip_subband),
    .flip_pending         (flip_pending),
    .st_subband           (st_subband),
    .st_mask_x            (st_mask_x),
    .st_exp_x             (st_exp_x),
    .st_lmax_x            (st_lmax_x),
    .flag_event_error     (flag_event_error),
    .flag_pass_discarded  (flag_pass_discarded),
    .flag_pivot_raised    (flag_pivot_raised),
    .sts_busy             (sts_busy),
    .rb_pending           (rb_pending),
    .rb_lowest            (rb_lowest),
    .event_taken          (event_taken),
    .rb_release           (rb_release),
    .rb_release_subband   (rb_release_subband),
    .pass_discard         (pass_discard),
    .pass_discard_subband (pass_discard_subband),
    .op_slot              (op_slot),
    .op_valid             (op_valid),
    .op_lane              (op_lane),
    .op_cap_inv           (op_cap_inv),
    .op_cap_chn           (op_cap_chn),
    .op_cap_stg           (op_cap_stg),
    .op_mem_src           (op_mem_src),
    .op_half              (op_half),
    .op_vp_sel            (op_vp_sel),
    .op_vp_group          (op_vp_group),
    .op_vz_group          (op_vz_group),
    .op_sx_sel            (op_sx_sel),
    .op_sx_index          (op_sx_index),
    .op_sy_sel            (op_sy_sel),
    .op_arow_we           (op_arow_we),
    .op_arow_group        (op_arow_group),
    .op_ajj_check         (op_ajj_check),
    .op_hbuf_we           (op_hbuf_we),
    .op_hbuf_word         (op_hbuf_word),
    .op_hbuf_src          (op_hbuf_src),
    .tag_valid            (tag_valid),
    .tag_slot             (tag_slot),
    .tag_kind             (tag_kind),
    .tag_dest             (tag_dest),
    .tag_index            (tag_index),
    .tag_buf              (tag_buf),
    .tag_zero_j           (tag_zero_j),
    .tag_subband          (tag_subband),
    .tag_row              (tag_row),
    .tag_col              (tag_col),
    .tag_half             (tag_half),
    .tag_three            (tag_three),
    .tag_last             (tag_last),
    .tag_live             (tag_live),
    .g_start              (g_start),
    .g_start_buf          (g_start_buf),
    .g_start_lambda       (g_start_lambda),
    .g_start_scale        (g_start_scale),
    .g_norm_req           (g_norm_req),
    .g_norm_buf           (g_norm_buf),
    .g_norm_scale         (g_norm_scale),
    .g_norm_done          (g_norm_done),
    .u_j                  (u_j),
    .u_ex                 (u_ex),
    .u_buf                (u_buf),
    .u_norm_req           (u_norm_req),
    .u_norm_dest          (u_norm_dest),
    .u_norm_scale         (u_norm_scale),
    .u_raw_clear          (u_raw_clear),
    .u_norm_done          (u_norm_done),
    .s_done               (s_done),
    .t_done               (t_done),
    .ajj_bad              (ajj_bad),
    .recip_valid          (recip_valid),
    .recip_tag            (recip_tag),
    .exp_g                (exp_g),
    .exp_b                (exp_b),
    .exp_c                (exp_c),
    .exp_cp               (exp_cp),
    .exp_t                (exp_t),
    .exp_r                (exp_r),
    .exp_ia               (exp_ia),
    .res_valid            (res_valid),
    .res_slot             (res_slot),
    .wr_valid             (upd_wr_valid),
    .lmax_done            (lmax_done),
    .lmax_value           (lmax_value),
    .pivot_drop           (pivot_drop),
    .pivot_raised         (pivot_raised),
    .piv_rebuild          (piv_rebuild)
  );

  // Vector registers
  wire [LANES*32-1:0] vec_p;
  wire [LANES*32-1:0] vec_z;
  wire [31:0]         scalar_x;
  wire [31:0]         scalar_y;
  wire [127:0]        inv_word;
  wire [127:0]        chn_word;

  giu_vector #(.LANES(LANES)) u_vector (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .inv_data       (upd_rd_data),
    .chn_data       (chn_rdata),
    .stg_data       (stg_rd_data),
    .cap_inv        (op_cap_inv),
    .cap_chn        (op_cap_chn),
    .cap_stg        (op_cap_stg),
    .op_half        (op_half),
    .vp_sel         (op_vp_sel),
    .vp_group       (op_vp_group),
    .vz_group       (op_vz_group),
    .sx_sel         (op_sx_sel),
    .sx_index       (op_sx_index),
    .sy_sel         (op_sy_sel),
    .arow_we        (op_arow_we),
    .arow_group     (op_arow_group),
    .ajj_check      (op_ajj_check),
    .hbuf_we        (op_hbuf_we),
    .hbuf_word      (op_hbuf_word),
    .hbuf_src       (op_hbuf_src),
    .vec_p          (vec_p),
    .vec_z          (vec_z),
    .scalar_x       (scalar_x),
    .scalar_y       (scalar_y),
    .inv_word       (inv_word),
    .chn_word       (chn_word),
    .stg_word       (chn_wdata),
    .res_valid      (res_valid),
    .res_kind       (res_kind),
    .res_dest       (res_dest),
    .res_index      (res_index),
    .res_buf        (res_buf),
    .res_zero_j     (res_zero_j),
    .res_dot        (res_dot),
    .res_lane       (res_lane),
    .g_start        (g_start),
    .g_start_buf    (g_start_buf),
    .g_start_lambda (g_start_lambda),
    .g_start_scale  (g_start_scale),
    .g_norm_req     (g_norm_req),
    .g_norm_buf     (g_norm_buf),
    .g_norm_scale   (g_norm_scale),
    .g_norm_done    (g_norm_done),
    .u_j            (u_j),
    .u_ex           (u_ex),
    .u_buf          (u_buf),
    .u_norm_req     (u_norm_req),
    .u_norm_dest    (u_norm_dest),
    .u_norm_scale   (u_norm_scale),
    .u_raw_clear    (u_raw_clear),
    .u_norm_done    (u_norm_done),
    .s_done         (s_done),
    .t_done         (t_done),
    .ajj_bad        (ajj_bad),
    .aj_valid       (aj_valid),
    .aj_mant        (aj_mant),
    .aj_exp         (aj_exp),
    .recip_valid    (recip_valid),
    .recip_tag      (recip_tag),
    .recip_mant     (recip_mant),
    .recip_exp      (recip_exp),
    .exp_g          (exp_g),
    .exp_b          (exp_b),
    .exp_c          (exp_c),
    .exp_cp         (exp_cp),
    .exp_t          (exp_t),
    .exp_r          (exp_r),
    .exp_ia         (exp_ia),
    .draw           (draw),
    .scale_d        (scale_d),
    .lambda         (lambda)
  );

  // Lanes, each with its own entries of the three captured memory words
  localparam HALVES = 4 / LANES;

  wire [LANES*80-1:0] lane_acc;

  genvar l;
  genvar h;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : gen_lane
      wire [3*HALVES*32-1:0] mem_ways;

      for (h = 0; h < HALVES; h = h + 1) begin : gen_way
        assign mem_ways[(0*HALVES + h)*32 +: 32] = inv_word[(h*LANES + l)*32 +: 32];
        assign mem_ways[(1*HALVES + h)*32 +: 32] = chn_word[(h*LANES + l)*32 +: 32];
        assign mem_ways[(2*HALVES + h)*32 +: 32] = chn_wdata[(h*LANES + l)*32 +: 32];
      end

      giu_lane #(.LANES(LANES)) u_lane (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .valid      (op_valid),
        .slot       (op_slot),
        .x_src      (op_lane[l*26+24 +: 2]),
        .y_src      (op_lane[l*26+21 +: 3]),
        .z_src      (op_lane[l*26+19 +: 2]),
        .conj_x     (op_lane[l*26+18]),
        .conj_y     (op_lane[l*26+17]),
        .neg        (op_lane[l*26+16]),
        .p_en       (op_lane[l*26+15]),
        .first      (op_lane[l*26+14]),
        .shift_p    (op_lane[l*26+7 +: 7]),
        .shift_z    (op_lane[l*26 +: 7]),
        .vec_p      (vec_p[l*32 +: 32]),
        .vec_z      (vec_z[l*32 +: 32]),
        .scalar_x   (scalar_x),
        .scalar_y   (scalar_y),
        .mem_src    (op_mem_src),
        .half       (op_half),
        .mem_ways   (mem_ways),
        .acc        (lane_acc[l*80 +: 80])
      );
    end
  endgenerate

  // Reduce and pivot front end
  giu_reduce #(.LANES(LANES)) u_reduce (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .lane_acc     (lane_acc),
    .tag_valid    (tag_valid),
    .tag_slot     (tag_slot),
    .tag_kind     (tag_kind),
    .tag_dest     (tag_dest),
    .tag_index    (tag_index),
    .tag_buf      (tag_buf),
    .tag_zero_j   (tag_zero_j),
    .tag_subband  (tag_subband),
    .tag_row      (tag_row),
    .tag_col      (tag_col),
    .tag_half     (tag_half),
    .tag_three    (tag_three),
    .tag_last     (tag_last),
    .tag_live     (tag_live),
    .res_valid    (res_valid),
    .res_slot     (res_slot),
    .res_kind     (res_kind),
    .res_dest     (res_dest),
    .res_index    (res_index),
    .res_buf      (res_buf),
    .res_zero_j   (res_zero_j),
    .res_dot      (res_dot),
    .res_lane     (res_lane),
    .wr_valid     (upd_wr_valid),
    .wr_subband   (upd_wr_subband),
    .wr_row       (upd_wr_row),
    .wr_col       (upd_wr_col),
    .wr_data      (upd_wr_data),
    .lmax_done    (lmax_done),
    .lmax_value   (lmax_value),
    .piv_draw     (draw),
    .piv_scale_d  (scale_d),
    .piv_exp_g    (exp_g),
    .piv_exp_b    (exp_b),
    .piv_lambda   (lambda),
    .piv_floor    (cfg_floor),
    .piv_rebuild  (piv_rebuild),
    .pivot_acc    (pivot_acc),
    .pivot_valid  (pivot_valid),
    .pivot_mant   (pivot_mant),
    .pivot_exp    (pivot_exp),
    .pivot_drop   (pivot_drop),
    .pivot_raised (pivot_raised)
  );

  // Reciprocal
  giu_recip u_recip (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .pivot_valid (pivot_valid),
    .pivot_mant  (pivot_mant),
    .pivot_exp   (pivot_exp),
    .ajj_valid   (aj_valid),
    .ajj_mant    (aj_mant),
    .ajj_exp     (aj_exp),
    .pivot_acc   (pivot_acc),
    .pivot_drop  (pivot_drop),
    .recip_valid (recip_valid),
    .recip_tag   (recip_tag),
    .recip_mant  (recip_mant),
    .recip_exp   (recip_exp)
  );

endmodule
