// Vector registers of the core.
// The Gram slot owns the channel buffer, a raw buffer and two g/d buffers, so it can fill one
// while the update slot reads the other. The update slot owns b, c, cp, the raw row j of the
// active copy and the scalars s, t, r and 1/a_jj, each with its exponent. Raw results are
// normalized four entries a cycle in two stages, and the largest bit length is kept as an OR
// of magnitudes while the raw entries arrive. Every group but the valid, step and done flops sits
// behind a clock gate whose enable covers each cycle in which the group changes or is read.
module giu_vector #(
  parameter LANES = 4
) (
  input                     clk,
  input                     core_rst_n,
  input                     scan_en,

  // Memory data, the cycle after the read
  input      [127:0]        inv_data,
  input      [127:0]        chn_data,
  input      [127:0]        stg_data,

  // Operand controls, the cycle after issue
  input                     cap_inv,
  input                     cap_chn,
  input                     cap_stg,
  /* verilator lint_off UNUSEDSIGNAL */
  input                     op_half,
  /* verilator lint_on UNUSEDSIGNAL */
  input      [2:0]          vp_sel,
  input      [2:0]          vp_group,
  input      [1:0]          vz_group,
  input      [2:0]          sx_sel,
  input      [3:0]          sx_index,
  input                     sy_sel,
  input                     arow_we,
  input      [1:0]          arow_group,
  input                     ajj_check,
  input                     hbuf_we,
  input      [2:0]          hbuf_word,
  input                     hbuf_src,

  // Lane operands
  output     [LANES*32-1:0] vec_p,
  output     [LANES*32-1:0] vec_z,
  output reg [31:0]         scalar_x,
  output reg [31:0]         scalar_y,
  output     [127:0]        inv_word,
  output     [127:0]        chn_word,
  output     [127:0]        stg_word,

  // Results
  input                     res_valid,
  input      [1:0]          res_kind,
  input      [2:0]          res_dest,
  input      [3:0]          res_index,
  input                     res_buf,
  input                     res_zero_j,
  input      [79:0]         res_dot,
  input      [LANES*80-1:0] res_lane,

  // Gram slot
  input                     g_start,
  input                     g_start_buf,
  input      [15:0]         g_start_lambda,
  input      [9:0]          g_start_scale,
  input                     g_norm_req,
  input                     g_norm_buf,
  input      [9:0]          g_norm_scale,
  output reg                g_norm_done,

  // Update slot
  input      [3:0]          u_j,
  input      [9:0]          u_ex,
  input                     u_buf,
  input                     u_norm_req,
  input      [1:0]          u_norm_dest,
  input      [9:0]          u_norm_scale,
  input                     u_raw_clear,
  output reg                u_norm_done,
  output reg                s_done,
  output reg                t_done,
  output reg                ajj_bad,
  output reg                aj_valid,
  output reg [23:0]         aj_mant,
  output reg [9:0]          aj_exp,

  input                     recip_valid,
  input                     recip_tag,
  input      [15:0]         recip_mant,
  input      [9:0]          recip_exp,

  output     [9:0]          exp_g,
  output reg [9:0]          exp_b,
  output reg [9:0]          exp_c,
  output reg [9:0]          exp_cp,
  output reg [9:0]          exp_t,
  output reg [9:0]          exp_r,
  output reg [9:0]          exp_ia,
  output     [39:0]         draw,
  output     [9:0]          scale_d,
  output     [15:0]         lambda
);

  localparam [2:0] VP_HBUF   = 3'd0;
  localparam [2:0] VP_G      = 3'd1;
  localparam [2:0] VP_B      = 3'd2;
  localparam [2:0] VP_C      = 3'd3;
  localparam [2:0] VP_CP     = 3'd4;
  localparam [2:0] SX_S      = 3'd0;
  localparam [2:0] SX_R      = 3'd1;
  localparam [2:0] SX_IA     = 3'd2;
  localparam [2:0] SX_C      = 3'd3;
  localparam [2:0] SX_CP     = 3'd4;
  localparam [1:0] KIND_DOT  = 2'd1;
  localparam [2:0] DEST_GD   = 3'd1;
  localparam [2:0] DEST_GRAW = 3'd2;
  localparam [2:0] DEST_URAW = 3'd3;
  localparam [2:0] DEST_S    = 3'd4;
  localparam [2:0] DEST_T    = 3'd5;
  localparam [1:0] NORM_B    = 2'd0;
  localparam [1:0] NORM_C    = 2'd1;
  localparam [1:0] NORM_CP   = 2'd2;

  // Normalizer stages: A shifts by k with one guard bit, B rounds and clamps
  function automatic [16:0] norm_shift;
    input [39:0]       value;
    input signed [5:0] k;
    reg   [54:0]       wide;
    reg   [5:0]        amount;
    begin
      wide       = {value, 15'd0};
      amount     = k + 6'sd14;
      wide       = $signed(wide) >>> amount;
      norm_shift = wide[16:0];
    end
  endfunction

  function automatic [15:0] norm_round;
    input [16:0] shifted;
    reg   [16:0] rounded;
    begin
      rounded = {shifted[16], shifted[16:1]} + {16'd0, shifted[0]};
      if (!rounded[16] && rounded[15])
        norm_round = 16'd32767;
      else if (rounded[16] && rounded[15:0] < 16'h8001)
        norm_round = 16'h8001;
      else
        norm_round = rounded[15:0];
    end
  endfunction

  function automatic [39:0] magnitude40;
    input [39:0] value;
    begin
      magnitude40 = value[39] ? ~value : value;
    end
  endfunction

  function automatic [5:0] bitlen40;
    input [39:0] value;
    integer b;
    begin
      bitlen40 = 6'd0;
      for (b = 0; b < 40; b = b + 1)
        if (value[b])
          bitlen40 = b[5:0] + 6'd1;
    end
  endfunction

  function automatic signed [5:0] norm_k;
    input [5:0] length;
    begin
      norm_k = (length == 6'd0) ? 6'sd0 : $signed(length - 6'd15);
    end
  endfunction

  function automatic [9:0] widen_k;
    input signed [5:0] k;
    begin
      widen_k = {{4{k[5]}}, k};
    end
  endfunction

  // Memory word capture
  reg  [127:0] inv_capture;
  reg  [127:0] chn_capture;
  reg  [127:0] stg_capture;
  wire         inv_clk;
  wire         chn_clk;
  wire         stg_clk;

  giu_icg u_icg_inv (.clk(clk), .en(cap_inv), .test_en(scan_en), .gclk(inv_clk));
  giu_icg u_icg_chn (.clk(clk), .en(cap_chn), .test_en(scan_en), .gclk(chn_clk));
  giu_icg u_icg_stg (.clk(clk), .en(cap_stg), .test_en(scan_en), .gclk(stg_clk));

  always @(posedge inv_clk)
    inv_capture <= inv_data;

  always @(posedge chn_clk)
    chn_capture <= chn_data;

  always @(posedge stg_clk)
    stg_capture <= stg_data;

  assign inv_word = inv_capture;
  assign chn_word = chn_capture;
  assign stg_word = stg_capture;

  reg       arow_we_d;
  reg [1:0] arow_group_d;
  reg       ajj_check_d;
  reg       hbuf_we_d;
  reg [2:0] hbuf_word_d;
  reg       hbuf_src_d;
  reg       ajj_seen;
  wire      operand_clk;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      arow_we_d   <= 1'b0;
      ajj_check_d <= 1'b0;
      hbuf_we_d   <= 1'b0;
    end else begin
      arow_we_d   <= arow_we;
      ajj_check_d <= ajj_check;
      hbuf_we_d   <= hbuf_we;
    end
  end

  // Operand controls and a_jj
  // The selects, aj_mant and aj_exp load in every clocked cycle, and they are read only in the
  // cycle after arow_we, hbuf_we or ajj_seen, which the enable covers.
  giu_icg u_operand_icg (.clk(clk), .en(arow_we || hbuf_we || ajj_check_d || ajj_seen), .test_en(scan_en), .gclk(operand_clk));

  always @(posedge operand_clk) begin
    arow_group_d <= arow_group;
    hbuf_word_d  <= hbuf_word;
    hbuf_src_d   <= hbuf_src;
  end

  genvar l;

  // Channel buffer
  wire [1023:0] hbuf;

  generate
    for (l = 0; l < 8; l = l + 1) begin : gen_hbuf
      wire        hbuf_clk;
      reg [127:0] hbuf_word_reg;

      giu_icg u_icg_hbuf (.clk(clk), .en(hbuf_we_d && hbuf_word_d == l), .test_en(scan_en), .gclk(hbuf_clk));

      always @(posedge hbuf_clk)
        hbuf_word_reg <= hbuf_src_d ? chn_capture : stg_capture;

      assign hbuf[l*128 +: 128] = hbuf_word_reg;
    end
  endgenerate

  // Row j of the active copy
  wire [511:0] arow;

  // a_jj to the reciprocal
  reg [15:0] ajj_value;

  function automatic [4:0] bitlen16;
    input [15:0] value;
    integer b;
    begin
      bitlen16 = 5'd0;
      for (b = 0; b < 16; b = b + 1)
        if (value[b])
          bitlen16 = b[4:0] + 5'd1;
    end
  endfunction

  wire [4:0]  ajj_length  = bitlen16(ajj_value);
  wire [23:0] ajj_shifted = {8'd0, ajj_value} << (5'd24 - ajj_length);

  always @(posedge clk) begin
    if (!core_rst_n) begin
      ajj_seen <= 1'b0;
      ajj_bad  <= 1'b0;
      aj_valid <= 1'b0;
    end else begin
      ajj_seen <= ajj_check_d;
      ajj_bad  <= ajj_seen && (ajj_value[15] || ajj_value == 16'd0);
      aj_valid <= ajj_seen && !ajj_value[15] && ajj_value != 16'd0;
    end
  end

  always @(posedge operand_clk) begin
    if (ajj_check_d)
      ajj_value <= inv_capture[u_j[1:0]*32 + 16 +: 16];
    aj_mant <= ajj_shifted[23:0];
    aj_exp  <= u_ex + {5'd0, ajj_length} - 10'd24;
  end

  // Gram slot buffers
  wire [511:0] g_bank0;
  wire [511:0] g_bank1;
  reg [9:0]   g_exp0;
  reg [9:0]   g_exp1;
  reg [39:0]  d_value0;
  reg [39:0]  d_value1;
  reg [9:0]   d_scale0;
  reg [9:0]   d_scale1;
  reg [15:0]  d_lambda0;
  reg [15:0]  d_lambda1;

  // Update slot vectors
  wire [511:0] b_bank;
  wire [511:0] c_bank;
  wire [511:0] cp_bank;
  reg [31:0]  s_mant;
  reg [9:0]   exp_s;
  reg [31:0]  t_mant;
  reg [15:0]  r_mant;
  reg [15:0]  ia_mant;

  wire [511:0] g_bank = u_buf ? g_bank1 : g_bank0;

  assign exp_g   = u_buf ? g_exp1 : g_exp0;
  assign draw    = u_buf ? d_value1 : d_value0;
  assign scale_d = u_buf ? d_scale1 : d_scale0;
  assign lambda  = u_buf ? d_lambda1 : d_lambda0;

  // Vector read ports
  reg [127:0] p_word;
  wire [127:0] z_word = b_bank[vz_group*128 +: 128];

  always @(*) begin
    case (vp_sel)
      VP_HBUF: p_word = hbuf[vp_group*128 +: 128];
      VP_G:    p_word = g_bank[vp_group[1:0]*128 +: 128];
      VP_B:    p_word = b_bank[vp_group[1:0]*128 +: 128];
      VP_C:    p_word = c_bank[vp_group[1:0]*128 +: 128];
      VP_CP:   p_word = cp_bank[vp_group[1:0]*128 +: 128];
      default: p_word = arow[vp_group[1:0]*128 +: 128];
    endcase
  end

  generate
    for (l = 0; l < LANES; l = l + 1) begin : gen_read
      if (LANES == 4) begin : gen_full
        assign vec_p[l*32 +: 32] = p_word[l*32 +: 32];
        assign vec_z[l*32 +: 32] = z_word[l*32 +: 32];
      end else begin : gen_half
        assign vec_p[l*32 +: 32] = op_half ? p_word[(l+2)*32 +: 32] : p_word[l*32 +: 32];
        assign vec_z[l*32 +: 32] = op_half ? z_word[(l+2)*32 +: 32] : z_word[l*32 +: 32];
      end
    end
  endgenerate

  always @(*) begin
    case (sx_sel)
      SX_S:    scalar_x = s_mant;
      SX_R:    scalar_x = {r_mant, 16'd0};
      SX_IA:   scalar_x = {ia_mant, 16'd0};
      SX_C:    scalar_x = c_bank[sx_index*32 +: 32];
      SX_CP:   scalar_x = cp_bank[sx_index*32 +: 32];
      default: scalar_x = 32'd0;
    endcase
    scalar_y = sy_sel ? t_mant : {ia_mant, 16'd0};
  end

  // Result writes
  wire res_g_raw = res_valid && res_dest == DEST_GRAW;
  wire res_u_raw = res_valid && res_dest == DEST_URAW;

  wire [1279:0] g_raw;
  reg  [15:0]   g_live;
  reg  [39:0]   g_or;
  wire [1279:0] u_raw;
  reg  [15:0]   u_live;
  reg  [39:0]   u_or;

  // Element results are aligned on LANES entries, so entry k only takes lane k mod LANES.
  // Element writes drop entry j where the phase forces it to zero.
  reg  [15:0] g_write;
  reg  [15:0] u_write;
  reg  [15:0] elem_live;
  reg  [39:0] elem_or;
  integer     e;

  always @(*) begin
    elem_live = 16'd0;
    elem_or   = 40'd0;
    for (e = 0; e < 16; e = e + 1) begin
      g_write[e] = res_g_raw && res_index == e[3:0];
      if (res_kind == KIND_DOT)
        u_write[e] = res_u_raw && res_index == e[3:0];
      else
        u_write[e] = res_u_raw && (res_index[3:2] == e[3:2]) && (LANES == 4 || res_index[1] == e[1]) &&
                     !(res_zero_j && u_j == e[3:0]);
      if (res_kind != KIND_DOT && u_write[e]) begin
        elem_live[e] = 1'b1;
        elem_or      = elem_or | magnitude40(res_lane[(e % LANES)*80 + 40 +: 40]) | magnitude40(res_lane[(e % LANES)*80 +: 40]);
      end
    end
  end

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : gen_raw
      wire       g_entry_clk;
      wire       u_entry_clk;
      reg [79:0] g_entry;
      reg [79:0] u_entry;

      giu_icg u_icg_g (.clk(clk), .en(g_write[k]), .test_en(scan_en), .gclk(g_entry_clk));
      giu_icg u_icg_u (.clk(clk), .en(u_write[k]), .test_en(scan_en), .gclk(u_entry_clk));

      always @(posedge g_entry_clk)
        g_entry <= res_dot;

      always @(posedge u_entry_clk)
        u_entry <= (res_kind == KIND_DOT) ? res_dot : res_lane[(k % LANES)*80 +: 80];

      assign g_raw[k*80 +: 80] = g_entry;
      assign u_raw[k*80 +: 80] = u_entry;
    end
  endgenerate

  wire [39:0] dot_or = magnitude40(res_dot[79:40]) | magnitude40(res_dot[39:0]);

  // Gram normalizer
  reg               gn_active;
  reg [2:0]         gn_step;
  reg               gn_buf;
  reg signed [5:0]  gn_k;
  reg [9:0]         gn_scale;
  reg [135:0]       gn_shifted;
  reg [1:0]         gn_group;
  reg               gn_write;
  wire [1:0]        gn_read = gn_step[1:0] - 2'd1;
  wire              gn_last = gn_active && gn_step == 3'd5;
  wire              gram_summary_clk;
  wire              gram_normalizer_clk;
  integer           n;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      gn_active   <= 1'b0;
      gn_step     <= 3'd0;
      gn_write    <= 1'b0;
      g_norm_done <= 1'b0;
    end else begin
      g_norm_done <= gn_last;
      gn_write    <= gn_active && gn_step >= 3'd1 && gn_step <= 3'd4;
      if (g_norm_req) begin
        gn_active <= 1'b1;
        gn_step   <= 3'd0;
      end else if (gn_active) begin
        gn_step <= gn_step + 3'd1;
        if (gn_step == 3'd5)
          gn_active <= 1'b0;
      end
    end
  end

  // Gram raw summary
  giu_icg u_gram_summary_icg (.clk(clk), .en(res_g_raw || gn_last || !core_rst_n), .test_en(scan_en), .gclk(gram_summary_clk));

  always @(posedge gram_summary_clk) begin
    if (!core_rst_n) begin
      g_live <= 16'd0;
      g_or   <= 40'd0;
    end else if (gn_last) begin
      g_live <= 16'd0;
      g_or   <= 40'd0;
    end else if (res_g_raw) begin
      g_live[res_index] <= 1'b1;
      g_or              <= g_or | dot_or;
    end
  end

  // gn_group and gn_shifted are read only under gn_write, one cycle after a step of the run.
  giu_icg u_gram_normalizer_icg (.clk(clk), .en(g_norm_req || gn_active), .test_en(scan_en), .gclk(gram_normalizer_clk));

  always @(posedge gram_normalizer_clk) begin
    if (g_norm_req) begin
      gn_buf   <= g_norm_buf;
      gn_scale <= g_norm_scale;
    end
    if (gn_active && gn_step == 3'd0) begin
      gn_k <= norm_k(bitlen40(g_or));
      if (gn_buf)
        g_exp1 <= gn_scale + widen_k(norm_k(bitlen40(g_or)));
      else
        g_exp0 <= gn_scale + widen_k(norm_k(bitlen40(g_or)));
    end
    gn_group <= gn_read;
    for (n = 0; n < 4; n = n + 1) begin
      gn_shifted[n*34+17 +: 17] <= norm_shift(g_live[gn_read*4 + n] ? g_raw[(gn_read*4 + n)*80 + 40 +: 40] : 40'd0, gn_k);
      gn_shifted[n*34 +: 17]    <= norm_shift(g_live[gn_read*4 + n] ? g_raw[(gn_read*4 + n)*80 +: 40] : 40'd0, gn_k);
    end
  end

  // Update normalizer
  reg               un_active;
  reg [2:0]         un_step;
  reg [1:0]         un_dest;
  reg signed [5:0]  un_k;
  reg [9:0]         un_scale;
  reg [135:0]       un_shifted;
  reg [1:0]         un_group;
  reg               un_write;
  wire [1:0]        un_read = un_step[1:0] - 2'd1;
  wire              un_last = un_active && un_step == 3'd5;
  wire              update_summary_clk;
  wire              update_normalizer_clk;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      un_active   <= 1'b0;
      un_step     <= 3'd0;
      un_write    <= 1'b0;
      u_norm_done <= 1'b0;
    end else begin
      u_norm_done <= un_last;
      un_write    <= un_active && un_step >= 3'd1 && un_step <= 3'd4;
      if (u_norm_req) begin
        un_active <= 1'b1;
        un_step   <= 3'd0;
      end else if (un_active) begin
        un_step <= un_step + 3'd1;
        if (un_step == 3'd5)
          un_active <= 1'b0;
      end
    end
  end

  // Update raw summary
  giu_icg u_update_summary_icg (.clk(clk), .en(res_u_raw || un_last || u_raw_clear || !core_rst_n), .test_en(scan_en), .gclk(update_summary_clk));

  always @(posedge update_summary_clk) begin
    if (!core_rst_n) begin
      u_live <= 16'd0;
      u_or   <= 40'd0;
    end else if (un_last || u_raw_clear) begin
      u_live <= 16'd0;
      u_or   <= 40'd0;
    end else if (res_u_raw && res_kind == KIND_DOT) begin
      u_live[res_index] <= 1'b1;
      u_or              <= u_or | dot_or;
    end else if (res_u_raw) begin
      u_live <= u_live | elem_live;
      u_or   <= u_or | elem_or;
    end
  end

  // un_group and un_shifted are read only under un_write, one cycle after a step of the run.
  giu_icg u_update_normalizer_icg (.clk(clk), .en(u_norm_req || un_active), .test_en(scan_en), .gclk(update_normalizer_clk));

  always @(posedge update_normalizer_clk) begin
    if (u_norm_req) begin
      un_dest  <= u_norm_dest;
      un_scale <= u_norm_scale;
    end
    if (un_active && un_step == 3'd0) begin
      un_k <= norm_k(bitlen40(u_or));
      case (un_dest)
        NORM_B:  exp_b  <= un_scale + widen_k(norm_k(bitlen40(u_or)));
        NORM_C:  exp_c  <= un_scale + widen_k(norm_k(bitlen40(u_or)));
        default: exp_cp <= un_scale + widen_k(norm_k(bitlen40(u_or)));
      endcase
    end
    un_group <= un_read;
    for (n = 0; n < 4; n = n + 1) begin
      un_shifted[n*34+17 +: 17] <= norm_shift(u_live[un_read*4 + n] ? u_raw[(un_read*4 + n)*80 + 40 +: 40] : 40'd0, un_k);
      un_shifted[n*34 +: 17]    <= norm_shift(u_live[un_read*4 + n] ? u_raw[(un_read*4 + n)*80 +: 40] : 40'd0, un_k);
    end
  end

  // Normalized vector banks
  reg [127:0] gn_word;
  reg [127:0] un_word;

  always @(*) begin
    for (n = 0; n < 4; n = n + 1) begin
      gn_word[n*32+16 +: 16] = norm_round(gn_shifted[n*34+17 +: 17]);
      gn_word[n*32 +: 16]    = norm_round(gn_shifted[n*34 +: 17]);
      un_word[n*32+16 +: 16] = norm_round(un_shifted[n*34+17 +: 17]);
      un_word[n*32 +: 16]    = norm_round(un_shifted[n*34 +: 17]);
    end
  end

  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_bank
      wire g0_clk;
      wire g1_clk;
      wire b_clk;
      wire c_clk;
      wire cp_clk;
      wire arow_clk;

      giu_icg u_icg_g0   (.clk(clk), .en(gn_write && !gn_buf && gn_group == k), .test_en(scan_en), .gclk(g0_clk));
      giu_icg u_icg_g1   (.clk(clk), .en(gn_write && gn_buf && gn_group == k), .test_en(scan_en), .gclk(g1_clk));
      giu_icg u_icg_b    (.clk(clk), .en(un_write && un_dest == NORM_B && un_group == k), .test_en(scan_en), .gclk(b_clk));
      giu_icg u_icg_c    (.clk(clk), .en(un_write && un_dest == NORM_C && un_group == k), .test_en(scan_en), .gclk(c_clk));
      giu_icg u_icg_cp   (.clk(clk), .en(un_write && un_dest == NORM_CP && un_group == k), .test_en(scan_en), .gclk(cp_clk));
      giu_icg u_icg_arow (.clk(clk), .en(arow_we_d && arow_group_d == k), .test_en(scan_en), .gclk(arow_clk));

      reg [127:0] g0_group;
      reg [127:0] g1_group;
      reg [127:0] b_group;
      reg [127:0] c_group;
      reg [127:0] cp_group;
      reg [127:0] arow_word;

      always @(posedge g0_clk)
        g0_group <= gn_word;

      always @(posedge g1_clk)
        g1_group <= gn_word;

      always @(posedge b_clk)
        b_group <= un_word;

      always @(posedge c_clk)
        c_group <= un_word;

      always @(posedge cp_clk)
        cp_group <= un_word;

      always @(posedge arow_clk)
        arow_word <= inv_capture;

      assign g_bank0[k*128 +: 128] = g0_group;
      assign g_bank1[k*128 +: 128] = g1_group;
      assign b_bank[k*128 +: 128]  = b_group;
      assign c_bank[k*128 +: 128]  = c_group;
      assign cp_bank[k*128 +: 128] = cp_group;
      assign arow[k*128 +: 128]    = arow_word;
    end
  endgenerate

  // d with lambda added
  wire diagonal_clk;

  giu_icg u_diagonal_icg (.clk(clk), .en(g_start || (res_valid && res_dest == DEST_GD)), .test_en(scan_en), .gclk(diagonal_clk));

  always @(posedge diagonal_clk) begin
    if (g_start && !g_start_buf) begin
      d_lambda0 <= g_start_lambda;
      d_scale0  <= g_start_scale;
    end
    if (g_start && g_start_buf) begin
      d_lambda1 <= g_start_lambda;
      d_scale1  <= g_start_scale;
    end
    if (res_valid && res_dest == DEST_GD && !res_buf)
      d_value0 <= res_dot[79:40] + {8'd0, d_lambda0, 16'd0};
    if (res_valid && res_dest == DEST_GD && res_buf)
      d_value1 <= res_dot[79:40] + {8'd0, d_lambda1, 16'd0};
  end

  // Scalar normalizer for s and t
  reg               sn_valid;
  reg               sn_is_t;
  reg [79:0]        sn_raw;
  reg               sn_valid2;
  reg               sn_is_t2;
  reg signed [5:0]  sn_k;
  reg [79:0]        sn_raw2;
  reg               sn_valid3;
  reg               sn_is_t3;
  reg [33:0]        sn_shifted;
  wire              sn_start = res_valid && (res_dest == DEST_S || res_dest == DEST_T);
  wire              scalar_normalizer_clk;

  wire [5:0] sn_length = bitlen40(magnitude40(sn_raw[79:40]) | magnitude40(sn_raw[39:0]));

  always @(posedge clk) begin
    if (!core_rst_n) begin
      sn_valid  <= 1'b0;
      sn_valid2 <= 1'b0;
      sn_valid3 <= 1'b0;
      s_done    <= 1'b0;
      t_done    <= 1'b0;
    end else begin
      sn_valid  <= sn_start;
      sn_valid2 <= sn_valid;
      sn_valid3 <= sn_valid2;
      s_done    <= sn_valid3 && !sn_is_t3;
      t_done    <= sn_valid3 && sn_is_t3;
    end
  end

  // The stages load in every cycle of a result's run down the pipe, and their values are read
  // only under the valid of the stage that follows.
  giu_icg u_scalar_normalizer_icg (.clk(clk), .en(sn_start || sn_valid || sn_valid2 || sn_valid3), .test_en(scan_en), .gclk(scalar_normalizer_clk));

  always @(posedge scalar_normalizer_clk) begin
    sn_is_t  <= res_dest == DEST_T;
    sn_raw   <= (res_dest == DEST_T) ? res_lane[79:0] : res_dot;
    sn_is_t2 <= sn_is_t;
    sn_k     <= norm_k(sn_length);
    sn_raw2  <= sn_raw;
    if (sn_valid && !sn_is_t)
      exp_s <= u_ex + exp_g + widen_k(norm_k(sn_length));
    if (sn_valid && sn_is_t)
      exp_t <= exp_s + exp_ia + widen_k(norm_k(sn_length));
    sn_is_t3   <= sn_is_t2;
    sn_shifted <= {norm_shift(sn_raw2[79:40], sn_k), norm_shift(sn_raw2[39:0], sn_k)};
    if (sn_valid3 && !sn_is_t3)
      s_mant <= {norm_round(sn_shifted[33:17]), norm_round(sn_shifted[16:0])};
    if (sn_valid3 && sn_is_t3)
      t_mant <= {norm_round(sn_shifted[33:17]), norm_round(sn_shifted[16:0])};
  end

  // Reciprocal results
  wire reciprocal_clk;

  giu_icg u_reciprocal_icg (.clk(clk), .en(recip_valid), .test_en(scan_en), .gclk(reciprocal_clk));

  always @(posedge reciprocal_clk) begin
    if (recip_valid && !recip_tag) begin
      r_mant <= recip_mant;
      exp_r  <= recip_exp;
    end
    if (recip_valid && recip_tag) begin
      ia_mant <= recip_mant;
      exp_ia  <= recip_exp;
    end
  end

endmodule
