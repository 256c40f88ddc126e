// Event sequencer of the core.
// Events are taken in order and split into one job per subband, with pending rebuilds run as
// join steps before the next pass on their subband. The Gram slot computes g and d of one job
// while the update slot runs the previous one, and both issue into the shared lanes, the update
// slot first. The update slot walks the phases of its job, keeps the exponents and alignment
// shifts, and commits the new copy with set_y and flip once its last write has left. Most register
// groups sit behind their own clock gates, while the Gram walker and the issued beat's valids and
// operand selects stay on the free clock.
module giu_seq #(
  parameter LANES = 4
) (
  input                     clk,
  input                     core_rst_n,
  input                     scan_en,

  // Configuration
  input                     cfg_valid,
  input      [255:0]        cfg_lambda,
  input      [95:0]         cfg_chexp,

  // Events and staging
  input                     evt_valid,
  input      [1:0]          evt_kind,
  input      [3:0]          evt_user,
  output                    evt_ready,
  output reg                stg_release,
  output reg [3:0]          stg_release_subband,
  output                    stg_rd_en,
  output     [6:0]          stg_rd_addr,

  // Channel memory
  output                    chn_en,
  output                    chn_we,
  output     [3:0]          chn_subband,
  output     [3:0]          chn_user,
  output     [2:0]          chn_group,

  // Inverse memory
  output                    upd_rd_valid,
  output     [3:0]          upd_rd_subband,
  output                    upd_rd_copy,
  output     [3:0]          upd_rd_row,
  output     [1:0]          upd_rd_col,
  input                     upd_rd_grant,
  input      [3:0]          wq_count,
  input      [15:0]         wr_pending,
  output reg                set_y_valid,
  output reg [3:0]          set_y_subband,
  output reg [15:0]         set_y_mask,
  output reg [7:0]          set_y_exp,
  output reg [3:0]          set_y_lmax,
  output reg                flip_valid,
  output reg [3:0]          flip_subband,
  input      [15:0]         flip_pending,
  output     [3:0]          st_subband,
  input      [15:0]         st_mask_x,
  input      [7:0]          st_exp_x,
  input      [3:0]          st_lmax_x,

  // Flags and status
  output reg                flag_event_error,
  output reg                flag_pass_discarded,
  output reg                flag_pivot_raised,
  output reg                sts_busy,

  // Drift monitor
  input      [15:0]         rb_pending,
  input      [3:0]          rb_lowest,
  output                    event_taken,
  output                    rb_release,
  output     [3:0]          rb_release_subband,
  output reg                pass_discard,
  output reg [3:0]          pass_discard_subband,

  // Issued beat, the cycle after issue
  output reg                op_slot,
  output reg                op_valid,
  output reg [LANES*26-1:0] op_lane,
  output reg                op_cap_inv,
  output reg                op_cap_chn,
  output reg                op_cap_stg,
  output reg [1:0]          op_mem_src,
  output reg                op_half,
  output reg [2:0]          op_vp_sel,
  output reg [2:0]          op_vp_group,
  output reg [1:0]          op_vz_group,
  output reg [2:0]          op_sx_sel,
  output reg [3:0]          op_sx_index,
  output reg                op_sy_sel,
  output reg                op_arow_we,
  output reg [1:0]          op_arow_group,
  output reg                op_ajj_check,
  output reg                op_hbuf_we,
  output reg [2:0]          op_hbuf_word,
  output reg                op_hbuf_src,
  output reg                tag_valid,
  output reg                tag_slot,
  output reg [1:0]          tag_kind,
  output reg [2:0]          tag_dest,
  output reg [3:0]          tag_index,
  output reg                tag_buf,
  output reg                tag_zero_j,
  output reg [3:0]          tag_subband,
  output reg [3:0]          tag_row,
  output reg [1:0]          tag_col,
  output reg                tag_half,
  output reg                tag_three,
  output reg                tag_last,
  output reg [LANES-1:0]    tag_live,

  // Vector unit
  output reg                g_start,
  output reg                g_start_buf,
  output reg [15:0]         g_start_lambda,
  output reg [9:0]          g_start_scale,
  output reg                g_norm_req,
  output reg                g_norm_buf,
  output reg [9:0]          g_norm_scale,
  input                     g_norm_done,
  output     [3:0]          u_j,
  output     [9:0]          u_ex,
  output                    u_buf,
  output reg                u_norm_req,
  output reg [1:0]          u_norm_dest,
  output reg [9:0]          u_norm_scale,
  output reg                u_raw_clear,
  input                     u_norm_done,
  input                     s_done,
  input                     t_done,
  input                     ajj_bad,
  input                     recip_valid,
  input                     recip_tag,
  input      [9:0]          exp_g,
  input      [9:0]          exp_b,
  input      [9:0]          exp_c,
  input      [9:0]          exp_cp,
  input      [9:0]          exp_t,
  input      [9:0]          exp_r,
  input      [9:0]          exp_ia,

  // Reduce unit
  input                     res_valid,
  input                     res_slot,
  input                     wr_valid,
  input                     lmax_done,
  input      [3:0]          lmax_value,
  input                     pivot_drop,
  input                     pivot_raised,
  output                    piv_rebuild
);

  localparam HALVES = 4 / LANES;

  // Job kinds
  localparam [2:0] K_JOIN    = 3'd0;
  localparam [2:0] K_REPORT  = 3'd1;
  localparam [2:0] K_LEAVE   = 3'd2;
  localparam [2:0] K_REBUILD = 3'd3;
  localparam [2:0] K_EMPTY   = 3'd4;

  // Operand sources
  localparam [1:0] X_MEM    = 2'd0;
  localparam [1:0] X_VEC    = 2'd1;
  localparam [1:0] X_SCALAR = 2'd2;
  localparam [1:0] X_UNIT   = 2'd3;
  localparam [2:0] Y_MEM    = 3'd0;
  localparam [2:0] Y_VEC_P  = 3'd1;
  localparam [2:0] Y_VEC_Z  = 3'd2;
  localparam [2:0] Y_SCALAR = 3'd3;
  localparam [2:0] Y_UNIT   = 3'd4;
  localparam [1:0] Z_NONE   = 2'd0;
  localparam [1:0] Z_MEM    = 2'd1;
  localparam [1:0] Z_VEC    = 2'd2;
  localparam [1:0] SRC_INV  = 2'd0;
  localparam [1:0] SRC_CHN  = 2'd1;
  localparam [1:0] SRC_STG  = 2'd2;
  localparam [2:0] VP_HBUF  = 3'd0;
  localparam [2:0] VP_G     = 3'd1;
  localparam [2:0] VP_B     = 3'd2;
  localparam [2:0] VP_C     = 3'd3;
  localparam [2:0] VP_AROW  = 3'd5;
  localparam [2:0] SX_S     = 3'd0;
  localparam [2:0] SX_R     = 3'd1;
  localparam [2:0] SX_IA    = 3'd2;
  localparam [2:0] SX_C     = 3'd3;
  localparam [2:0] SX_CP    = 3'd4;

  // Result tags
  localparam [1:0] KIND_DOT    = 2'd1;
  localparam [1:0] KIND_ELEM   = 2'd2;
  localparam [1:0] KIND_UPDATE = 2'd3;
  localparam [2:0] DEST_NONE   = 3'd0;
  localparam [2:0] DEST_GD     = 3'd1;
  localparam [2:0] DEST_GRAW   = 3'd2;
  localparam [2:0] DEST_URAW   = 3'd3;
  localparam [2:0] DEST_S      = 3'd4;
  localparam [2:0] DEST_T      = 3'd5;
  localparam [2:0] DEST_Q      = 3'd6;
  localparam [1:0] NORM_B      = 2'd0;
  localparam [1:0] NORM_C      = 2'd1;
  localparam [1:0] NORM_CP     = 2'd2;

  // Update slot states
  localparam [4:0] U_IDLE  = 5'd0;
  localparam [4:0] U_START = 5'd1;
  localparam [4:0] U_AG    = 5'd2;
  localparam [4:0] U_AGW   = 5'd3;
  localparam [4:0] U_BN    = 5'd4;
  localparam [4:0] U_BCS   = 5'd5;
  localparam [4:0] U_BC    = 5'd6;
  localparam [4:0] U_BCW   = 5'd7;
  localparam [4:0] U_BCN   = 5'd8;
  localparam [4:0] U_Q     = 5'd9;
  localparam [4:0] U_CP    = 5'd10;
  localparam [4:0] U_CPW   = 5'd11;
  localparam [4:0] U_CPN   = 5'd12;
  localparam [4:0] U_RW    = 5'd13;
  localparam [4:0] U_C     = 5'd14;
  localparam [4:0] U_CW    = 5'd15;
  localparam [4:0] U_CN    = 5'd16;
  localparam [4:0] U_SET1  = 5'd17;
  localparam [4:0] U_SET2  = 5'd18;
  localparam [4:0] U_UPD   = 5'd19;
  localparam [4:0] U_AROW  = 5'd20;
  localparam [4:0] U_IAW   = 5'd21;
  localparam [4:0] U_ABORT = 5'd22;
  localparam [4:0] U_EMPTY = 5'd23;
  localparam [4:0] U_SET3  = 5'd24;

  // Helpers
  function automatic [3:0] lowest16;
    input [15:0] mask;
    integer b;
    begin
      lowest16 = 4'd0;
      for (b = 15; b >= 0; b = b - 1)
        if (mask[b])
          lowest16 = b[3:0];
    end
  endfunction

  function automatic [1:0] lowest4;
    input [3:0] mask;
    begin
      lowest4 = mask[0] ? 2'd0 : mask[1] ? 2'd1 : mask[2] ? 2'd2 : mask[3] ? 2'd3 : 2'd0;
    end
  endfunction

  function automatic [3:0] groups_of;
    input [15:0] mask;
    begin
      groups_of = {|mask[15:12], |mask[11:8], |mask[7:4], |mask[3:0]};
    end
  endfunction

  function automatic [25:0] lane_word;
    input [1:0] x_src;
    input [2:0] y_src;
    input [1:0] z_src;
    input       conj_x;
    input       conj_y;
    input       neg;
    input       p_en;
    input       first;
    input [6:0] shift_p;
    input [6:0] shift_z;
    begin
      lane_word = {x_src, y_src, z_src, conj_x, conj_y, neg, p_en, first, shift_p, shift_z};
    end
  endfunction

  function automatic [6:0] saturate7;
    input signed [11:0] value;
    begin
      if (value > 12'sd63)
        saturate7 = 7'd63;
      else if (value < -12'sd64)
        saturate7 = 7'h40;
      else
        saturate7 = value[6:0];
    end
  endfunction

  function automatic signed [11:0] wide;
    input [9:0] value;
    begin
      wide = {{2{value[9]}}, value};
    end
  endfunction

  function automatic signed [11:0] max12;
    input signed [11:0] a;
    input signed [11:0] b;
    begin
      max12 = (a > b) ? a : b;
    end
  endfunction

  wire [25:0] lane_idle = 26'd0;

  // Accepted user masks per subband
  reg [255:0] accepted;

  // Event in progress
  reg        ev_active;
  reg [1:0]  ev_kind;
  reg [3:0]  ev_user;
  reg [3:0]  ev_p;
  reg        ev_flagged;

  // Rebuild in progress
  reg        rb_active;
  reg [3:0]  rb_s;
  reg [15:0] rb_rem;
  reg [15:0] rb_joined;
  reg [15:0] rb_lambda;
  reg [9:0]  rb_scale;

  // Gram slot job
  reg        g_busy;
  reg [2:0]  g_kind;
  reg [3:0]  g_s;
  reg [3:0]  g_j;
  reg [15:0] g_users;
  reg        g_buf;
  reg        g_first;
  reg        g_last;
  reg [9:0]  g_scale;
  reg        g_phase_d;
  reg [2:0]  g_word;
  reg        g_half;
  reg [3:0]  g_user;
  reg [15:0] g_rem;
  reg [4:0]  g_inflight;

  // Gram slot tail
  reg        t_valid;
  reg [1:0]  t_state;
  reg [4:0]  t_outstanding;
  reg [2:0]  t_kind;
  reg [3:0]  t_s;
  reg [3:0]  t_j;
  reg [15:0] t_users;
  reg        t_buf;
  reg        t_first;
  reg        t_last;
  reg [9:0]  t_scale;

  // Handoff to the update slot
  reg        h_valid;
  reg [2:0]  h_kind;
  reg [3:0]  h_s;
  reg [3:0]  h_j;
  reg [15:0] h_users;
  reg        h_buf;
  reg        h_first;
  reg        h_last;

  // Update slot job
  reg [4:0]  u_state;
  reg [2:0]  u_kind;
  reg [3:0]  u_s;
  reg [3:0]  u_jr;
  reg        u_bufr;
  reg        u_last;
  reg [15:0] u_mx;
  reg [15:0] u_mp;
  reg [9:0]  u_exr;
  reg [3:0]  u_lx;
  reg [4:0]  u_inflight;
  reg [3:0]  wr_inflight;
  reg [3:0]  u_wait;

  reg        s_ok;
  reg        t_ok;
  reg        t_sent;
  reg        ia_ok;
  reg        r_ok;
  reg        cp_ok;
  reg        b_ok;
  reg        ajj_fail;
  reg        piv_fail;

  // Update walker
  reg [3:0]  w_row;
  reg [15:0] w_rem;
  reg [1:0]  w_grp;
  reg [3:0]  w_gmask;
  reg        w_half;
  reg        w_term;
  reg        w_two;

  // Phase constants
  reg [6:0]  sh_a;
  reg [6:0]  sh_p1;
  reg [6:0]  sh_p2;
  reg [6:0]  sh_border;
  reg [6:0]  sh_corner;
  reg [9:0]  scale_c;
  reg signed [11:0] bound_t;
  reg [7:0]  e_prime;

  // Rebuild copy state carried between steps
  reg [9:0]  ys_exp;
  reg [3:0]  ys_lmax;

  // Commit
  reg        c_valid;
  reg        c_nowrite;
  reg        c_flip;
  reg        c_rebuild;
  reg [3:0]  c_s;
  reg [15:0] c_mask;
  reg [7:0]  c_exp;
  reg [1:0]  flip_recent;
  reg [3:0]  flip_recent_s0;
  reg [3:0]  flip_recent_s1;
  reg [2:0]  quiet;

  assign u_j        = u_jr;
  assign u_ex       = u_exr;
  assign u_buf      = u_bufr;
  assign st_subband = h_s;
  assign piv_rebuild = (u_kind == K_REBUILD);

  wire u_is_report  = (u_kind == K_REPORT);
  wire u_is_leave   = (u_kind == K_LEAVE);
  wire u_is_rebuild = (u_kind == K_REBUILD);
  wire u_is_pass    = (u_kind == K_JOIN) || (u_kind == K_REPORT) || (u_kind == K_LEAVE);
  wire u_active     = (u_state != U_IDLE);

  // Walker position
  wire [3:0] w_above     = w_gmask & ~((4'd2 << w_grp) - 4'd1);
  wire       w_last_term = !w_two || w_term;
  wire       w_last_half = ({31'd0, w_half} == HALVES - 1);
  wire       w_last_grp  = (w_above == 4'd0);
  wire       w_row_end   = w_last_term && w_last_half && w_last_grp;
  wire       w_end       = w_row_end && (w_rem == 16'd0);
  wire       w_row_first = !w_term && !w_half && (w_grp == lowest4(w_gmask));

  // Write credit, in flight plus queued at most eight
  wire [4:0] credit_used = {1'b0, wr_inflight} + {1'b0, wq_count};
  wire       credit_ok   = (credit_used <= 5'd7);

  // Update slot beat
  // The t beat shares the update slot's accumulators, so inside A g it waits for a row boundary.
  wire t_beat = u_is_report && s_ok && ia_ok && !t_sent &&
                ((u_state == U_AG && w_row_first) || u_state == U_AGW || u_state == U_BN);

  reg                u_beat;
  reg                u_read;
  reg                u_write;
  reg [3:0]          u_rd_row;
  reg                u_rd_copy;
  reg [LANES*26-1:0] u_lane;
  reg [2:0]          u_vp_sel;
  reg [2:0]          u_sx_sel;
  reg [3:0]          u_sx_index;
  reg                u_sy_sel;
  reg                u_arow;
  reg                u_ajj;
  reg                u_tag;
  reg [1:0]          u_tag_kind;
  reg [2:0]          u_tag_dest;
  reg [3:0]          u_tag_index;
  reg                u_tag_zero_j;
  reg                u_tag_last;
  reg [LANES-1:0]    u_tag_live;

  integer l;
  reg [3:0] column;
  reg       border_row;
  reg       interior_addend;

  always @(*) begin
    u_beat       = 1'b0;
    u_read       = 1'b0;
    u_write      = 1'b0;
    u_rd_row     = w_row;
    u_rd_copy    = u_is_rebuild;
    u_lane       = {LANES{lane_idle}};
    u_vp_sel     = VP_B;
    u_sx_sel     = SX_S;
    u_sx_index   = w_row;
    u_sy_sel     = 1'b0;
    u_arow       = 1'b0;
    u_ajj        = 1'b0;
    u_tag        = 1'b0;
    u_tag_kind   = KIND_DOT;
    u_tag_dest   = DEST_URAW;
    u_tag_index  = {w_grp, 2'd0} + (w_half ? LANES[3:0] : 4'd0);
    u_tag_zero_j = 1'b0;
    u_tag_last   = 1'b0;
    u_tag_live   = {LANES{1'b0}};
    border_row   = (w_row == u_jr) && !u_is_leave;
    interior_addend = (u_lx != 4'd0);
    column       = 4'd0;

    if (t_beat) begin
      // t on lane 0
      u_beat     = 1'b1;
      u_sx_sel   = SX_S;
      u_sy_sel   = 1'b0;
      u_lane[25:0] = lane_word(X_SCALAR, Y_SCALAR, Z_NONE, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 7'd0, 7'd0);
      u_tag      = 1'b1;
      u_tag_kind = KIND_ELEM;
      u_tag_dest = DEST_T;
      u_tag_index = 4'd0;
    end else begin
      case (u_state)
        U_AG: begin
          // Row i of A times g, row j of a report gives s and the raw row j
          u_beat   = 1'b1;
          u_read   = 1'b1;
          u_vp_sel = VP_G;
          for (l = 0; l < LANES; l = l + 1)
            u_lane[l*26 +: 26] = lane_word(X_MEM, Y_VEC_P, Z_NONE, 1'b0, 1'b0, 1'b0, 1'b1, w_row_first, 7'd0, 7'd0);
          u_tag       = w_row_end;
          u_tag_kind  = KIND_DOT;
          u_tag_dest  = (u_is_report && w_row == u_jr) ? DEST_S : DEST_URAW;
          u_tag_index = w_row;
          u_arow      = u_is_report && (w_row == u_jr);
          u_ajj       = u_arow && (w_grp == u_jr[3:2]) && !w_half;
        end
        U_AROW: begin
          u_beat = 1'b1;
          u_read = 1'b1;
          u_arow = 1'b1;
          u_ajj  = (w_grp == u_jr[3:2]) && !w_half;
        end
        U_BC: begin
          // b + conj(arow) t, entry j dropped
          u_beat   = 1'b1;
          u_vp_sel = VP_AROW;
          u_sy_sel = 1'b1;
          for (l = 0; l < LANES; l = l + 1)
            u_lane[l*26 +: 26] = lane_word(X_VEC, Y_SCALAR, Z_VEC, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, sh_p1, sh_a);
          u_tag        = 1'b1;
          u_tag_kind   = KIND_ELEM;
          u_tag_zero_j = 1'b1;
        end
        U_Q: begin
          // q = Re(g^H b)
          u_beat   = 1'b1;
          u_vp_sel = VP_G;
          for (l = 0; l < LANES; l = l + 1)
            u_lane[l*26 +: 26] = lane_word(X_VEC, Y_VEC_Z, Z_NONE, 1'b1, 1'b0, 1'b0, 1'b1, w_row_first, 7'd0, 7'd0);
          u_tag      = w_end;
          u_tag_kind = KIND_DOT;
          u_tag_dest = DEST_Q;
        end
        U_CP: begin
          // cp = ia conj(arow)
          u_beat   = 1'b1;
          u_vp_sel = VP_AROW;
          u_sx_sel = SX_IA;
          for (l = 0; l < LANES; l = l + 1)
            u_lane[l*26 +: 26] = lane_word(X_SCALAR, Y_VEC_P, Z_NONE, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 7'd0, 7'd0);
          u_tag      = 1'b1;
          u_tag_kind = KIND_ELEM;
        end
        U_C: begin
          // c = r b
          u_beat   = 1'b1;
          u_sx_sel = SX_R;
          for (l = 0; l < LANES; l = l + 1)
            u_lane[l*26 +: 26] = lane_word(X_SCALAR, Y_VEC_Z, Z_NONE, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 7'd0, 7'd0);
          u_tag      = 1'b1;
          u_tag_kind = KIND_ELEM;
        end
        U_UPD: begin
          u_beat     = 1'b1;
          u_write    = w_last_term && w_last_half;
          u_tag      = w_last_term;
          u_tag_kind = KIND_UPDATE;
          u_tag_dest = DEST_NONE;
          u_tag_last = w_end;
          if (border_row) begin
            // Row j: -conj(c_k), and r at the corner
            u_vp_sel = VP_C;
            u_sx_sel = SX_R;
            for (l = 0; l < LANES; l = l + 1) begin
              column = {w_grp, 2'd0} + (w_half ? LANES[3:0] : 4'd0) + l[3:0];
              if (w_term)
                u_lane[l*26 +: 26] = lane_idle;
              else if (column == u_jr)
                u_lane[l*26 +: 26] = lane_word(X_SCALAR, Y_UNIT, Z_NONE, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, sh_corner, 7'd0);
              else
                u_lane[l*26 +: 26] = lane_word(X_VEC, Y_UNIT, Z_NONE, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, sh_border, 7'd0);
            end
          end else begin
            u_read   = interior_addend && !w_term;
            u_sx_sel = ((u_is_report && !w_term) || u_is_leave) ? SX_CP : SX_C;
            u_vp_sel = ((u_is_report && !w_term) || u_is_leave) ? VP_AROW : VP_B;
            for (l = 0; l < LANES; l = l + 1) begin
              column = {w_grp, 2'd0} + (w_half ? LANES[3:0] : 4'd0) + l[3:0];
              if (u_is_leave)
                u_lane[l*26 +: 26] = lane_word(X_SCALAR, Y_VEC_P, interior_addend ? Z_MEM : Z_NONE, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, sh_p2, sh_a);
              else if (u_is_report && !w_term)
                u_lane[l*26 +: 26] = (column == u_jr) ? lane_word(X_UNIT, Y_UNIT, Z_NONE, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 7'd0, 7'd0) :
                                     lane_word(X_SCALAR, Y_VEC_P, interior_addend ? Z_MEM : Z_NONE, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, sh_p2, sh_a);
              else if (column == u_jr)
                u_lane[l*26 +: 26] = lane_word(X_SCALAR, Y_UNIT, Z_NONE, 1'b0, 1'b0, 1'b1, 1'b1, !w_term, sh_border, 7'd0);
              else
                u_lane[l*26 +: 26] = lane_word(X_SCALAR, Y_VEC_P, (interior_addend && !u_is_report) ? Z_MEM : Z_NONE, 1'b0, 1'b1, 1'b0, 1'b1, !w_term, sh_p1, sh_a);
            end
          end
          for (l = 0; l < LANES; l = l + 1) begin
            column = {w_grp, 2'd0} + (w_half ? LANES[3:0] : 4'd0) + l[3:0];
            u_tag_live[l] = u_mp[column];
          end
        end
        default: begin
          u_beat = 1'b0;
        end
      endcase
    end
  end

  wire u_ready    = u_beat && (!u_write || credit_ok);
  wire u_issue    = u_ready && (!u_read || upd_rd_grant);

  assign upd_rd_valid   = u_ready && u_read;
  assign upd_rd_subband = u_s;
  assign upd_rd_copy    = u_rd_copy;
  assign upd_rd_row     = (u_state == U_AROW) ? u_jr : u_rd_row;
  assign upd_rd_col     = w_grp;

  // Gram slot beat
  reg [2:0] cw_word [0:1];
  reg [3:0] cw_s    [0:1];
  reg [3:0] cw_j    [0:1];
  reg [1:0] cw_valid;

  wire g_pass       = (g_kind == K_JOIN) || (g_kind == K_REPORT);
  wire g_word_end   = (g_word == 3'd7) && ({31'd0, g_half} == HALVES - 1);
  wire g_final      = g_word_end && (g_phase_d ? (g_users == 16'd0) : (g_rem == 16'd0));
  wire g_needs_chan = !g_phase_d || !g_pass;
  wire g_beat       = g_busy && !(cw_valid[1] && g_needs_chan) && !(t_valid && (!g_phase_d || g_final));
  wire g_issue      = g_beat && !u_issue;

  assign stg_rd_en   = g_busy && g_phase_d && g_pass;
  assign stg_rd_addr = {g_s, g_word};
  assign chn_en      = cw_valid[1] || (g_busy && g_needs_chan);
  assign chn_we      = cw_valid[1];
  assign chn_subband = cw_valid[1] ? cw_s[1] : g_s;
  assign chn_user    = cw_valid[1] ? cw_j[1] : (g_phase_d ? g_j : g_user);
  assign chn_group   = cw_valid[1] ? cw_word[1] : g_word;

  // Job picking
  wire [15:0] ev_mask = accepted[ev_p*16 +: 16];
  wire        ev_member = ev_mask[ev_user];

  function automatic pass_kind;
    input [2:0] kind;
    begin
      pass_kind = (kind == K_JOIN) || (kind == K_REPORT) || (kind == K_LEAVE);
    end
  endfunction

  function automatic has_buffer;
    input [2:0] kind;
    begin
      has_buffer = (kind == K_JOIN) || (kind == K_REPORT) || (kind == K_REBUILD);
    end
  endfunction

  // A subband whose pass can still be discarded takes no new job until that pass is done.
  reg [15:0] pass_busy;

  always @(*) begin
    pass_busy = 16'd0;
    if (t_valid && pass_kind(t_kind))
      pass_busy[t_s] = 1'b1;
    if (h_valid && pass_kind(h_kind))
      pass_busy[h_s] = 1'b1;
    if (u_active && u_is_pass)
      pass_busy[u_s] = 1'b1;
    if (pass_discard)
      pass_busy[pass_discard_subband] = 1'b1;
  end

  wire buf0_busy = (g_busy && !g_buf) || (t_valid && !t_buf) ||
                   (h_valid && has_buffer(h_kind) && !h_buf) ||
                   (u_active && has_buffer(u_kind) && !u_bufr);
  wire buf1_busy = (g_busy && g_buf) || (t_valid && t_buf) ||
                   (h_valid && has_buffer(h_kind) && h_buf) ||
                   (u_active && has_buffer(u_kind) && u_bufr);
  wire buf_free  = !buf0_busy || !buf1_busy;
  wire buf_pick  = buf0_busy;
  wire direct_ok = !t_valid && !h_valid && !g_busy;
  wire pick_ok   = cfg_valid && !g_busy;

  // Pick decisions
  wire pick_step    = pick_ok && rb_active && buf_free;
  wire ev_at_p      = pick_ok && !rb_active && ev_active && !pass_busy[ev_p];
  wire rb_idle_p    = pick_ok && !rb_active && !ev_active && !evt_valid && (rb_pending != 16'd0) && !pass_busy[rb_lowest];
  wire [3:0] rb_p   = ev_active ? ev_p : rb_lowest;
  wire rb_start_try = (ev_at_p && rb_pending[ev_p]) || rb_idle_p;
  wire rb_empty     = (accepted[rb_p*16 +: 16] == 16'd0);
  wire rb_start     = rb_start_try && (!rb_empty || direct_ok);
  wire ev_pass      = ev_at_p && !rb_pending[ev_p];
  wire ev_no_job    = ev_pass && ev_kind == 2'd2 && !ev_member;
  wire ev_leave     = ev_pass && ev_kind == 2'd2 && ev_member && direct_ok;
  wire ev_gram      = ev_pass && ev_kind != 2'd2 && buf_free;
  wire ev_advance   = ev_no_job || ev_leave || ev_gram;

  assign evt_ready          = cfg_valid && !ev_active && !rb_active;
  assign event_taken        = evt_valid && evt_ready;
  assign rb_release         = rb_start;
  assign rb_release_subband = rb_p;

  wire [3:0]  step_user = lowest16(rb_rem);
  wire [15:0] step_bit  = 16'd1 << step_user;
  wire [15:0] ev_bit    = 16'd1 << ev_user;

  // Channel exponent of a subband, doubled for Gram scale
  function automatic [9:0] gram_scale;
    input [95:0] chexp;
    input [3:0]  subband;
    reg   [5:0]  value;
    begin
      value      = chexp[subband*6 +: 6];
      gram_scale = {{3{value[5]}}, value, 1'b0};
    end
  endfunction

  wire        g_new       = pick_step || ev_gram;
  wire [3:0]  g_new_s     = pick_step ? rb_s : ev_p;
  wire [15:0] g_new_mask  = accepted[g_new_s*16 +: 16];

  // Sequential state
  wire g_retire = res_valid && !res_slot;
  wire u_retire = res_valid && res_slot;
  wire g_tagged = g_issue && g_word_end;
  wire u_tagged = u_issue && u_tag;

  wire [4:0] g_inflight_next = g_inflight + {4'd0, g_tagged} - {4'd0, g_retire};

  // Update bound terms
  wire [15:0] mx_others      = u_mx & ~(16'd1 << u_jr);
  wire        interior_exist = u_is_leave || (mx_others != 16'd0);
  wire signed [11:0] term_a      = wide(u_exr) + $signed({8'd0, u_lx});
  wire signed [11:0] term_cb     = wide(exp_c) + wide(exp_b) + 12'sd31;
  wire signed [11:0] term_cpa    = wide(exp_cp) + wide(u_exr) + $signed({8'd0, u_lx}) + 12'sd16;
  wire signed [11:0] term_border = wide(exp_c) + 12'sd15;
  wire signed [11:0] term_corner = wide(exp_r) + 12'sd15;
  wire signed [11:0] bcorr_t     = max12(wide(exp_b) + 12'sd15, wide(u_exr) + wide(exp_t) + $signed({8'd0, u_lx}) + 12'sd16);

  // Update bound, from terms registered a cycle earlier
  reg signed [11:0] hold_a;
  reg signed [11:0] hold_cb;
  reg signed [11:0] hold_cpa;
  reg signed [11:0] hold_border;
  reg signed [11:0] hold_corner;
  reg signed [11:0] bound;

  always @(*) begin
    if (u_is_leave) begin
      bound = hold_cpa;
      if (u_lx != 4'd0)
        bound = max12(bound, hold_a);
    end else if (!interior_exist) begin
      bound = hold_corner;
    end else begin
      bound = max12(max12(hold_cb, hold_border), hold_corner);
      if (u_is_report)
        bound = max12(bound, hold_cpa);
      if (u_lx != 4'd0)
        bound = max12(bound, hold_a);
    end
  end

  wire signed [11:0] base_s    = bound_t - 12'sd30;
  wire signed [11:0] e_full    = bound_t + (u_is_report ? 12'sd3 : 12'sd2) - 12'sd15;
  wire [15:0]        upd_rows  = u_is_leave ? (u_mx & ~(16'd1 << u_jr)) :
                                 u_is_report ? u_mx : (u_mx | (16'd1 << u_jr));

  wire u_start_ok = h_valid &&
                    ((h_kind == K_REBUILD && !h_first) ?
                       (!c_valid && wr_inflight == 4'd0 && !wr_pending[h_s] && !flip_pending[h_s] && quiet >= 3'd3) :
                       (!flip_pending[h_s] && !(c_valid && c_s == h_s) && !(flip_valid && flip_subband == h_s) &&
                        !(flip_recent[0] && flip_recent_s0 == h_s) && !(flip_recent[1] && flip_recent_s1 == h_s) &&
                        !(h_kind == K_EMPTY && c_valid)));

  wire t_handoff = t_valid && !(g_issue && g_final) && t_state[1] && !h_valid;
  wire u_drained = (u_inflight == 5'd0) && !u_tagged;

  wire [15:0]  h_rows        = (h_kind == K_REBUILD) ? h_users : st_mask_x;
  wire [255:0] ev_accept_bit = 256'd1 << {ev_p, ev_user};

  // Gram walker, Gram count and status
  always @(posedge clk) begin
    if (!core_rst_n) begin
      g_busy            <= 1'b0;
      g_inflight        <= 5'd0;
      quiet             <= 3'd0;
      flag_pivot_raised <= 1'b0;
      sts_busy          <= 1'b0;
    end else begin
      flag_pivot_raised <= pivot_raised;

      // New Gram job
      if (g_new) begin
        g_busy    <= 1'b1;
        g_phase_d <= 1'b1;
        g_word    <= 3'd0;
        g_half    <= 1'b0;
      end

      // Gram beats
      g_inflight <= g_inflight_next;
      if (g_issue) begin
        if (HALVES == 2 && !g_half) begin
          g_half <= 1'b1;
        end else begin
          g_half <= 1'b0;
          g_word <= g_word + 3'd1;
          if (g_word == 3'd7) begin
            if (g_final) begin
              g_busy <= 1'b0;
            end else if (g_phase_d) begin
              g_phase_d <= 1'b0;
              g_user    <= lowest16(g_users);
              g_rem     <= g_users & ~(16'd1 << lowest16(g_users));
            end else begin
              g_user <= lowest16(g_rem);
              g_rem  <= g_rem & ~(16'd1 << lowest16(g_rem));
            end
          end
        end
      end

      quiet    <= (wr_valid || set_y_valid) ? 3'd0 : ((quiet == 3'd7) ? quiet : quiet + 3'd1);
      sts_busy <= evt_valid || ev_active || rb_active || (rb_pending != 16'd0) || g_busy || t_valid ||
                  h_valid || u_active || c_valid || (flip_pending != 16'd0) || (wr_inflight != 4'd0) ||
                  (wr_pending != 16'd0);
    end
  end

  // Accepted masks, four subbands a gate
  genvar q;

  generate
    for (q = 0; q < 4; q = q + 1) begin : gen_accept
      wire accept_clk;

      giu_icg u_accept_icg (
        .clk     (clk),
        .en      ((cfg_valid && !g_busy && ev_active && !rb_active && ev_p[3:2] == q) || !core_rst_n),
        .test_en (scan_en),
        .gclk    (accept_clk)
      );

      always @(posedge accept_clk) begin
        if (!core_rst_n) begin
          accepted[q*64 +: 64] <= 64'd0;
        end else begin
          if (ev_leave)
            accepted[q*64 +: 64] <= accepted[q*64 +: 64] & ~ev_accept_bit[q*64 +: 64];
          if (ev_gram)
            accepted[q*64 +: 64] <= accepted[q*64 +: 64] | ev_accept_bit[q*64 +: 64];
        end
      end
    end
  endgenerate

  // Event intake and pass
  wire event_clk;

  giu_icg u_event_icg (
    .clk     (clk),
    .en      ((cfg_valid && !rb_active && (ev_active ? !g_busy : evt_valid)) || flag_event_error || !core_rst_n),
    .test_en (scan_en),
    .gclk    (event_clk)
  );

  always @(posedge event_clk) begin
    if (!core_rst_n) begin
      ev_active        <= 1'b0;
      ev_flagged       <= 1'b0;
      flag_event_error <= 1'b0;
    end else begin
      flag_event_error <= 1'b0;

      if (event_taken) begin
        ev_active  <= 1'b1;
        ev_kind    <= evt_kind;
        ev_user    <= evt_user;
        ev_p       <= 4'd0;
        ev_flagged <= 1'b0;
      end

      if (ev_no_job && !ev_flagged) begin
        flag_event_error <= 1'b1;
        ev_flagged       <= 1'b1;
      end

      if (ev_advance) begin
        ev_p <= ev_p + 4'd1;
        if (ev_p == 4'd15)
          ev_active <= 1'b0;
      end
    end
  end

  // Rebuild start and steps
  wire rebuild_clk;

  giu_icg u_rebuild_icg (
    .clk     (clk),
    .en      ((cfg_valid && !g_busy && (rb_active || rb_pending != 16'd0)) || !core_rst_n),
    .test_en (scan_en),
    .gclk    (rebuild_clk)
  );

  always @(posedge rebuild_clk) begin
    if (!core_rst_n) begin
      rb_active <= 1'b0;
    end else begin
      if (rb_start && !rb_empty) begin
        rb_active <= 1'b1;
        rb_s      <= rb_p;
        rb_rem    <= accepted[rb_p*16 +: 16];
        rb_joined <= 16'd0;
        rb_lambda <= cfg_lambda[rb_p*16 +: 16];
        rb_scale  <= gram_scale(cfg_chexp, rb_p);
      end

      if (pick_step) begin
        rb_joined <= rb_joined | step_bit;
        rb_rem    <= rb_rem & ~step_bit;
        if (rb_rem == step_bit)
          rb_active <= 1'b0;
      end
    end
  end

  // Gram job and its start pulse
  wire gram_job_clk;

  giu_icg u_gram_job_icg (
    .clk     (clk),
    .en      ((cfg_valid && !g_busy && (ev_active || rb_active)) || g_start || !core_rst_n),
    .test_en (scan_en),
    .gclk    (gram_job_clk)
  );

  always @(posedge gram_job_clk) begin
    if (!core_rst_n) begin
      g_start <= 1'b0;
    end else begin
      g_start <= 1'b0;
      if (g_new) begin
        g_kind         <= pick_step ? K_REBUILD : (ev_member ? K_REPORT : K_JOIN);
        g_s            <= g_new_s;
        g_j            <= pick_step ? step_user : ev_user;
        g_users        <= pick_step ? rb_joined : (g_new_mask & ~ev_bit);
        g_buf          <= buf_pick;
        g_first        <= pick_step && (rb_joined == 16'd0);
        g_last         <= pick_step && (rb_rem == step_bit);
        g_scale        <= pick_step ? rb_scale : gram_scale(cfg_chexp, g_new_s);
        g_start        <= 1'b1;
        g_start_buf    <= buf_pick;
        g_start_lambda <= pick_step ? rb_lambda : cfg_lambda[g_new_s*16 +: 16];
        g_start_scale  <= pick_step ? rb_scale : gram_scale(cfg_chexp, g_new_s);
      end
    end
  end

  // Channel writes and staging release
  // Both write stages and op_hbuf_word/src can keep an old value while the gate is off. They are read
  // only under cw_valid[1] and op_hbuf_we, and the beats that set those open the gate.
  wire channel_write_clk;

  giu_icg u_channel_write_icg (
    .clk     (clk),
    .en      ((g_busy && g_phase_d) || cw_valid != 2'b00 || stg_release || !core_rst_n),
    .test_en (scan_en),
    .gclk    (channel_write_clk)
  );

  always @(posedge channel_write_clk) begin
    if (!core_rst_n) begin
      cw_valid    <= 2'b00;
      stg_release <= 1'b0;
    end else begin
      stg_release <= 1'b0;
      cw_valid    <= {cw_valid[0], g_issue && g_phase_d && g_pass && !g_half};
      cw_word[0]  <= g_word;
      cw_s[0]     <= g_s;
      cw_j[0]     <= g_j;
      cw_word[1]  <= cw_word[0];
      cw_s[1]     <= cw_s[0];
      cw_j[1]     <= cw_j[0];
      if (g_tagged && g_phase_d && g_pass) begin
        stg_release         <= 1'b1;
        stg_release_subband <= g_s;
      end
    end
    op_hbuf_word <= g_word;
    op_hbuf_src  <= !g_pass;
  end

  // Gram tail
  wire gram_tail_clk;

  giu_icg u_gram_tail_icg (
    .clk     (clk),
    .en      (t_valid || (g_busy && g_final) || !core_rst_n),
    .test_en (scan_en),
    .gclk    (gram_tail_clk)
  );

  always @(posedge gram_tail_clk) begin
    if (!core_rst_n) begin
      t_valid       <= 1'b0;
      t_state       <= 2'd0;
      t_outstanding <= 5'd0;
      g_norm_req    <= 1'b0;
    end else begin
      g_norm_req <= 1'b0;

      if (g_issue && g_final) begin
        t_valid       <= 1'b1;
        t_state       <= 2'd0;
        t_outstanding <= g_inflight_next;
        t_kind        <= g_kind;
        t_s           <= g_s;
        t_j           <= g_j;
        t_users       <= g_users;
        t_buf         <= g_buf;
        t_first       <= g_first;
        t_last        <= g_last;
        t_scale       <= g_scale;
      end

      if (t_valid && !(g_issue && g_final)) begin
        if (g_retire && t_outstanding != 5'd0)
          t_outstanding <= t_outstanding - 5'd1;
        case (t_state)
          2'd0: begin
            if (t_outstanding == 5'd0) begin
              g_norm_req   <= 1'b1;
              g_norm_buf   <= t_buf;
              g_norm_scale <= t_scale;
              t_state      <= 2'd1;
            end
          end
          2'd1: begin
            if (g_norm_done)
              t_state <= 2'd2;
          end
          default: begin
            if (!h_valid)
              t_valid <= 1'b0;
          end
        endcase
      end
    end
  end

  // Handoff to the update slot
  wire handoff_clk;

  giu_icg u_handoff_icg (
    .clk     (clk),
    .en      ((!h_valid && ((t_valid && t_state[1]) ||
                            (cfg_valid && !g_busy && !t_valid && (ev_active || rb_pending != 16'd0)))) ||
              u_state == U_START || !core_rst_n),
    .test_en (scan_en),
    .gclk    (handoff_clk)
  );

  always @(posedge handoff_clk) begin
    if (!core_rst_n) begin
      h_valid <= 1'b0;
    end else begin
      // Jobs without Gram work
      if (ev_leave || (rb_start && rb_empty)) begin
        h_valid <= 1'b1;
        h_kind  <= ev_leave ? K_LEAVE : K_EMPTY;
        h_s     <= rb_start ? rb_p : ev_p;
        h_j     <= ev_user;
        h_users <= 16'd0;
        h_first <= 1'b1;
        h_last  <= 1'b1;
      end

      // Jobs from the Gram tail
      if (t_handoff) begin
        h_valid <= 1'b1;
        h_kind  <= t_kind;
        h_s     <= t_s;
        h_j     <= t_j;
        h_users <= t_users;
        h_buf   <= t_buf;
        h_first <= t_first;
        h_last  <= t_last;
      end

      if (u_state == U_START)
        h_valid <= 1'b0;
    end
  end

  // Update slot control
  wire update_control_clk;

  giu_icg u_update_control_icg (
    .clk     (clk),
    .en      (u_active || h_valid || res_valid || wr_valid || s_done || t_done || recip_valid || ajj_bad ||
              pivot_drop || pass_discard || !core_rst_n),
    .test_en (scan_en),
    .gclk    (update_control_clk)
  );

  always @(posedge update_control_clk) begin
    if (!core_rst_n) begin
      u_state             <= U_IDLE;
      // At its end count, so an abort with nothing in flight ends at once
      u_wait              <= 4'd10;
      u_inflight          <= 5'd0;
      wr_inflight         <= 4'd0;
      u_raw_clear         <= 1'b0;
      pass_discard        <= 1'b0;
      flag_pass_discarded <= 1'b0;
    end else begin
      u_raw_clear         <= 1'b0;
      pass_discard        <= 1'b0;
      flag_pass_discarded <= 1'b0;

      // Beats and writes in flight
      u_inflight  <= u_inflight + {4'd0, u_tagged} - {4'd0, u_retire};
      wr_inflight <= wr_inflight + {3'd0, u_issue && u_write} - {3'd0, wr_valid};

      // Step flags
      if (s_done)
        s_ok <= 1'b1;
      if (t_done)
        t_ok <= 1'b1;
      if (recip_valid && recip_tag)
        ia_ok <= 1'b1;
      if (recip_valid && !recip_tag)
        r_ok <= 1'b1;
      if (ajj_bad)
        ajj_fail <= 1'b1;
      if (pivot_drop)
        piv_fail <= 1'b1;
      if (u_issue && t_beat)
        t_sent <= 1'b1;

      // Phases
      case (u_state)
        U_IDLE: begin
          if (u_start_ok)
            u_state <= U_START;
        end
        U_START: begin
          s_ok     <= 1'b0;
          t_ok     <= 1'b0;
          t_sent   <= 1'b0;
          ia_ok    <= 1'b0;
          r_ok     <= 1'b0;
          cp_ok    <= 1'b0;
          b_ok     <= 1'b0;
          ajj_fail <= 1'b0;
          piv_fail <= 1'b0;
          case (h_kind)
            K_EMPTY:  u_state <= U_EMPTY;
            K_LEAVE:  u_state <= U_AROW;
            K_REPORT: u_state <= U_AG;
            default:  u_state <= (h_rows == 16'd0) ? U_AGW : U_AG;
          endcase
        end
        U_AG: begin
          if (ajj_fail)
            u_state <= U_ABORT;
          else if (u_issue && !t_beat && w_end)
            u_state <= U_AGW;
        end
        U_AGW: begin
          if (ajj_fail)
            u_state <= U_ABORT;
          else if (u_drained)
            u_state <= U_BN;
        end
        U_BN: begin
          if (u_norm_done)
            b_ok <= 1'b1;
          if (ajj_fail) begin
            u_state <= U_ABORT;
          end else if ((u_norm_done || b_ok) && (!u_is_report || t_ok)) begin
            b_ok    <= 1'b0;
            u_state <= u_is_report ? U_BCS : U_Q;
          end
        end
        U_BCS: begin
          u_state <= U_BC;
        end
        U_BC: begin
          if (u_issue && w_end)
            u_state <= U_BCW;
        end
        U_BCW: begin
          if (u_drained)
            u_state <= U_BCN;
        end
        U_BCN: begin
          if (u_norm_done)
            u_state <= U_Q;
        end
        U_Q: begin
          if (u_issue && w_end)
            u_state <= (u_is_report ? U_CP : U_RW);
        end
        U_CP: begin
          if (u_issue && w_end)
            u_state <= U_CPW;
        end
        U_CPW: begin
          if (u_drained)
            u_state <= u_is_leave ? U_CPN : U_RW;
        end
        U_CPN: begin
          if (u_norm_done)
            u_state <= U_SET1;
        end
        U_RW: begin
          if (u_norm_done)
            cp_ok <= 1'b1;
          if (piv_fail)
            u_state <= U_ABORT;
          else if (r_ok && (!u_is_report || cp_ok))
            u_state <= U_C;
        end
        U_C: begin
          if (u_issue && w_end)
            u_state <= U_CW;
        end
        U_CW: begin
          if (u_drained)
            u_state <= U_CN;
        end
        U_CN: begin
          if (u_norm_done)
            u_state <= U_SET1;
        end
        U_SET1: begin
          u_state <= U_SET2;
        end
        U_SET2: begin
          u_state <= U_SET3;
        end
        U_SET3: begin
          u_state <= (u_mp == 16'd0) ? U_EMPTY : U_UPD;
        end
        U_UPD: begin
          if (u_issue && w_end)
            u_state <= U_IDLE;
        end
        U_EMPTY: begin
          if (!c_valid)
            u_state <= U_IDLE;
        end
        U_AROW: begin
          if (u_issue && w_end)
            u_state <= U_IAW;
        end
        U_IAW: begin
          if (ajj_fail)
            u_state <= U_ABORT;
          else if (ia_ok)
            u_state <= U_CP;
        end
        U_ABORT: begin
          if (u_inflight != 5'd0 || u_tagged) begin
            u_wait <= 4'd0;
          end else if (u_wait != 4'd10) begin
            u_wait <= u_wait + 4'd1;
          end else begin
            u_raw_clear          <= 1'b1;
            pass_discard         <= 1'b1;
            pass_discard_subband <= u_s;
            flag_pass_discarded  <= 1'b1;
            u_state              <= U_IDLE;
          end
        end
        default: begin
          u_state <= U_IDLE;
        end
      endcase
    end
  end

  // Job fields, shifts and scales of the update slot
  wire update_phase_clk;

  giu_icg u_update_phase_icg (
    .clk     (clk),
    .en      (u_state == U_START || u_state == U_BCS || u_state == U_SET1 || u_state == U_SET2 ||
              u_state == U_SET3),
    .test_en (scan_en),
    .gclk    (update_phase_clk)
  );

  always @(posedge update_phase_clk) begin
    if (core_rst_n) begin
      case (u_state)
        U_START: begin
          u_kind <= h_kind;
          u_s    <= h_s;
          u_jr   <= h_j;
          u_bufr <= h_buf;
          u_last <= h_last;
          if (h_kind == K_REBUILD) begin
            u_mx  <= h_users;
            u_exr <= h_first ? 10'd0 : ys_exp;
            u_lx  <= h_first ? 4'd0 : ys_lmax;
          end else begin
            u_mx  <= st_mask_x;
            u_exr <= {{2{st_exp_x[7]}}, st_exp_x};
            u_lx  <= st_lmax_x;
          end
        end
        U_BCS: begin
          scale_c <= bcorr_t[9:0] - 10'd30;
          sh_a    <= saturate7(wide(exp_b) - bcorr_t + 12'sd30);
          sh_p1   <= saturate7(wide(u_exr) + wide(exp_t) - bcorr_t + 12'sd30);
        end
        U_SET1: begin
          hold_a      <= term_a;
          hold_cb     <= term_cb;
          hold_cpa    <= term_cpa;
          hold_border <= term_border;
          hold_corner <= term_corner;
          u_mp        <= upd_rows;
        end
        U_SET2: begin
          bound_t <= bound;
        end
        U_SET3: begin
          sh_a      <= saturate7(wide(u_exr) - base_s);
          sh_p1     <= saturate7(wide(exp_c) + wide(exp_b) - base_s);
          sh_p2     <= saturate7(wide(exp_cp) + wide(u_exr) - base_s);
          sh_border <= saturate7(wide(exp_c) - base_s);
          sh_corner <= saturate7(wide(exp_r) - base_s);
          if (e_full > 12'sd127)
            e_prime <= 8'd127;
          else if (e_full < -12'sd128)
            e_prime <= 8'h80;
          else
            e_prime <= e_full[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Normalize requests of the update slot
  wire update_normalize_clk;

  giu_icg u_update_normalize_icg (
    .clk     (clk),
    .en      (u_state == U_AGW || u_state == U_BCW || u_state == U_CPW || u_state == U_CW || u_norm_req ||
              !core_rst_n),
    .test_en (scan_en),
    .gclk    (update_normalize_clk)
  );

  always @(posedge update_normalize_clk) begin
    if (!core_rst_n) begin
      u_norm_req <= 1'b0;
    end else begin
      u_norm_req <= 1'b0;
      case (u_state)
        U_AGW: begin
          if (!ajj_fail && u_drained) begin
            u_norm_req   <= 1'b1;
            u_norm_dest  <= NORM_B;
            u_norm_scale <= u_exr + exp_g;
          end
        end
        U_BCW: begin
          if (u_drained) begin
            u_norm_req   <= 1'b1;
            u_norm_dest  <= NORM_B;
            u_norm_scale <= scale_c;
          end
        end
        U_CPW: begin
          if (u_drained) begin
            u_norm_req   <= 1'b1;
            u_norm_dest  <= NORM_CP;
            u_norm_scale <= exp_ia + u_exr;
          end
        end
        U_CW: begin
          if (u_drained) begin
            u_norm_req   <= 1'b1;
            u_norm_dest  <= NORM_C;
            u_norm_scale <= exp_r + exp_b;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Update walker
  wire update_walk_clk;

  giu_icg u_update_walk_icg (
    .clk     (clk),
    .en      (u_state == U_START || u_state == U_AG || u_state == U_AROW || u_state == U_BC || u_state == U_Q ||
              u_state == U_CP || u_state == U_C || u_state == U_UPD || u_state == U_IAW || u_state == U_SET3),
    .test_en (scan_en),
    .gclk    (update_walk_clk)
  );

  always @(posedge update_walk_clk) begin
    if (core_rst_n) begin
      // Advance on every issued walk beat
      if (u_issue && !t_beat) begin
        if (!w_last_term) begin
          w_term <= 1'b1;
        end else begin
          w_term <= 1'b0;
          if (!w_last_half) begin
            w_half <= 1'b1;
          end else begin
            w_half <= 1'b0;
            if (!w_last_grp) begin
              w_grp <= lowest4(w_above);
            end else begin
              w_grp <= lowest4(w_gmask);
              w_row <= lowest16(w_rem);
              w_rem <= w_rem & ~(16'd1 << lowest16(w_rem));
            end
          end
        end
      end

      // Start of a walk
      case (u_state)
        U_START: begin
          w_half  <= 1'b0;
          w_term  <= 1'b0;
          w_two   <= 1'b0;
          w_gmask <= 4'b1111;
          w_grp   <= 2'd0;
          case (h_kind)
            K_EMPTY: begin
            end
            K_LEAVE: begin
              w_row <= h_j;
              w_rem <= 16'd0;
            end
            K_REPORT: begin
              w_row <= h_j;
              w_rem <= st_mask_x & ~(16'd1 << h_j);
            end
            default: begin
              w_row <= lowest16(h_rows);
              w_rem <= h_rows & ~(16'd1 << lowest16(h_rows));
            end
          endcase
        end
        U_SET3: begin
          w_two   <= u_is_report;
          w_gmask <= groups_of(u_mp);
          w_grp   <= lowest4(groups_of(u_mp));
          w_row   <= lowest16(u_mp);
          w_rem   <= u_mp & ~(16'd1 << lowest16(u_mp));
          w_half  <= 1'b0;
          w_term  <= 1'b0;
        end
        U_IAW: begin
          if (!ajj_fail && ia_ok) begin
            w_rem  <= 16'd0;
            w_grp  <= 2'd0;
            w_half <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Commit once the last write has left
  wire commit_clk;

  giu_icg u_commit_icg (
    .clk     (clk),
    .en      ((u_state == U_UPD && w_end) || u_state == U_EMPTY || c_valid || set_y_valid || flip_recent != 2'b00 ||
              !core_rst_n),
    .test_en (scan_en),
    .gclk    (commit_clk)
  );

  always @(posedge commit_clk) begin
    if (!core_rst_n) begin
      c_valid     <= 1'b0;
      set_y_valid <= 1'b0;
      flip_valid  <= 1'b0;
      flip_recent <= 2'b00;
      ys_exp      <= 10'd0;
      ys_lmax     <= 4'd0;
    end else begin
      set_y_valid    <= 1'b0;
      flip_valid     <= 1'b0;
      flip_recent    <= {flip_recent[0], flip_valid};
      flip_recent_s0 <= flip_subband;
      flip_recent_s1 <= flip_recent_s0;

      // Last update word issued, or nothing to write
      if (u_state == U_UPD && u_issue && w_end) begin
        c_valid   <= 1'b1;
        c_nowrite <= 1'b0;
        c_flip    <= !u_is_rebuild || u_last;
        c_rebuild <= u_is_rebuild;
        c_s       <= u_s;
        c_mask    <= u_mp;
        c_exp     <= e_prime;
      end
      if (u_state == U_EMPTY && !c_valid) begin
        c_valid   <= 1'b1;
        c_nowrite <= 1'b1;
        c_flip    <= !u_is_rebuild || u_last;
        c_rebuild <= u_is_rebuild;
        c_s       <= u_s;
        c_mask    <= (u_kind == K_EMPTY) ? 16'd0 : u_mp;
        c_exp     <= (u_kind == K_EMPTY) ? 8'd0 : e_prime;
      end

      if (c_valid && (c_nowrite || lmax_done)) begin
        c_valid       <= 1'b0;
        set_y_valid   <= 1'b1;
        set_y_subband <= c_s;
        set_y_mask    <= c_mask;
        set_y_exp     <= c_exp;
        set_y_lmax    <= c_nowrite ? 4'd0 : lmax_value;
        flip_valid    <= c_flip;
        flip_subband  <= c_s;
        if (c_rebuild) begin
          ys_exp  <= {{2{c_exp[7]}}, c_exp};
          ys_lmax <= c_nowrite ? 4'd0 : lmax_value;
        end
      end
    end
  end

  // Issued beat registers
  always @(posedge clk) begin
    if (!core_rst_n) begin
      op_valid     <= 1'b0;
      op_lane      <= {LANES{lane_idle}};
      op_cap_inv   <= 1'b0;
      op_cap_chn   <= 1'b0;
      op_cap_stg   <= 1'b0;
      op_arow_we   <= 1'b0;
      op_ajj_check <= 1'b0;
      op_hbuf_we   <= 1'b0;
      tag_valid    <= 1'b0;
    end else if (u_issue) begin
      op_valid     <= 1'b1;
      op_lane      <= u_lane;
      op_cap_inv   <= u_read;
      op_cap_chn   <= 1'b0;
      op_cap_stg   <= 1'b0;
      op_arow_we   <= u_arow;
      op_ajj_check <= u_ajj;
      op_hbuf_we   <= 1'b0;
      tag_valid    <= u_tag;
    end else if (g_issue) begin
      op_valid     <= 1'b1;
      for (l = 0; l < LANES; l = l + 1)
        op_lane[l*26 +: 26] <= g_phase_d ?
          lane_word(X_MEM, Y_MEM, Z_NONE, 1'b1, 1'b0, 1'b0, 1'b1, g_word == 3'd0 && !g_half, 7'd0, 7'd0) :
          lane_word(X_MEM, Y_VEC_P, Z_NONE, 1'b1, 1'b0, 1'b0, 1'b1, g_word == 3'd0 && !g_half, 7'd0, 7'd0);
      op_cap_inv   <= 1'b0;
      op_cap_chn   <= g_needs_chan;
      op_cap_stg   <= g_phase_d && g_pass;
      op_arow_we   <= 1'b0;
      op_ajj_check <= 1'b0;
      op_hbuf_we   <= g_phase_d && !g_half;
      tag_valid    <= g_word_end;
    end else begin
      op_valid     <= 1'b0;
      op_lane      <= {LANES{lane_idle}};
      op_cap_inv   <= 1'b0;
      op_cap_chn   <= 1'b0;
      op_cap_stg   <= 1'b0;
      op_arow_we   <= 1'b0;
      op_ajj_check <= 1'b0;
      op_hbuf_we   <= 1'b0;
      tag_valid    <= 1'b0;
    end

    if (u_issue) begin
      op_slot       <= 1'b1;
      op_mem_src    <= SRC_INV;
      op_half       <= w_half && !t_beat;
      op_vp_sel     <= u_vp_sel;
      op_vp_group   <= {1'b0, w_grp};
      op_vz_group   <= w_grp;
      op_sx_sel     <= u_sx_sel;
      op_sx_index   <= u_sx_index;
      op_sy_sel     <= u_sy_sel;
      op_arow_group <= w_grp;
    end else begin
      op_slot       <= 1'b0;
      op_mem_src    <= g_phase_d ? (g_pass ? SRC_STG : SRC_CHN) : SRC_CHN;
      op_half       <= g_half;
      op_vp_sel     <= VP_HBUF;
      op_vp_group   <= g_word;
      op_vz_group   <= 2'd0;
      op_sx_sel     <= SX_S;
      op_sx_index   <= 4'd0;
      op_sy_sel     <= 1'b0;
      op_arow_group <= 2'd0;
    end
  end

  // Result tag fields
  // The fields may hold an old beat while the gate is off. The reduce unit reads them only under the
  // delayed tag_valid, which is set only by a tagged beat, and that beat opens the gate.
  wire tag_fields_clk;

  giu_icg u_tag_fields_icg (
    .clk     (clk),
    .en      ((g_busy && g_word_end) || u_tag || !core_rst_n),
    .test_en (scan_en),
    .gclk    (tag_fields_clk)
  );

  always @(posedge tag_fields_clk) begin
    if (u_issue) begin
      tag_slot    <= 1'b1;
      tag_kind    <= u_tag_kind;
      tag_dest    <= u_tag_dest;
      tag_index   <= u_tag_index;
      tag_buf     <= u_bufr;
      tag_zero_j  <= u_tag_zero_j;
      tag_subband <= u_s;
      tag_row     <= w_row;
      tag_col     <= w_grp;
      tag_half    <= w_half;
      tag_three   <= u_is_report;
      tag_last    <= u_tag_last;
      tag_live    <= u_tag_live;
    end else begin
      tag_slot    <= 1'b0;
      tag_kind    <= KIND_DOT;
      tag_dest    <= g_phase_d ? DEST_GD : DEST_GRAW;
      tag_index   <= g_user;
      tag_buf     <= g_buf;
      tag_zero_j  <= 1'b0;
      tag_subband <= g_s;
      tag_row     <= 4'd0;
      tag_col     <= 2'd0;
      tag_half    <= g_half;
      tag_three   <= 1'b0;
      tag_last    <= 1'b0;
      tag_live    <= {LANES{1'b0}};
    end
  end

endmodule
