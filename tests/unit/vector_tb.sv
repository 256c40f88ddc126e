// Vector unit test: the s and t normalizer and the reciprocal results, with other results close behind
`timescale 1ns/1ps

module vector_tb;

  localparam LANES = 4;

  logic                 clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 scan_en = 1'b0;
  logic [127:0]         inv_data = '0;
  logic [127:0]         chn_data = '0;
  logic [127:0]         stg_data = '0;
  logic                 cap_inv = 1'b0;
  logic                 cap_chn = 1'b0;
  logic                 cap_stg = 1'b0;
  logic                 op_half = 1'b0;
  logic [2:0]           vp_sel = '0;
  logic [2:0]           vp_group = '0;
  logic [1:0]           vz_group = '0;
  logic [2:0]           sx_sel = '0;
  logic [3:0]           sx_index = '0;
  logic                 sy_sel = 1'b0;
  logic                 arow_we = 1'b0;
  logic [1:0]           arow_group = '0;
  logic                 ajj_check = 1'b0;
  logic                 hbuf_we = 1'b0;
  logic [2:0]           hbuf_word = '0;
  logic                 hbuf_src = 1'b0;
  wire  [LANES*32-1:0]  vec_p;
  wire  [LANES*32-1:0]  vec_z;
  wire  [31:0]          scalar_x;
  wire  [31:0]          scalar_y;
  wire  [127:0]         inv_word;
  wire  [127:0]         chn_word;
  wire  [127:0]         stg_word;
  logic                 res_valid = 1'b0;
  logic [1:0]           res_kind = '0;
  logic [2:0]           res_dest = '0;
  logic [3:0]           res_index = '0;
  logic                 res_buf = 1'b0;
  logic                 res_zero_j = 1'b0;
  logic [79:0]          res_dot = '0;
  logic [LANES*80-1:0]  res_lane = '0;
  logic                 g_start = 1'b0;
  logic                 g_start_buf = 1'b0;
  logic [15:0]          g_start_lambda = '0;
  logic [9:0]           g_start_scale = '0;
  logic                 g_norm_req = 1'b0;
  logic                 g_norm_buf = 1'b0;
  logic [9:0]           g_norm_scale = '0;
  wire                  g_norm_done;
  logic [3:0]           u_j = '0;
  logic [9:0]           u_ex = '0;
  logic                 u_buf = 1'b0;
  logic                 u_norm_req = 1'b0;
  logic [1:0]           u_norm_dest = '0;
  logic [9:0]           u_norm_scale = '0;
  logic                 u_raw_clear = 1'b0;
  wire                  u_norm_done;
  wire                  s_done;
  wire                  t_done;
  wire                  ajj_bad;
  wire                  aj_valid;
  wire  [23:0]          aj_mant;
  wire  [9:0]           aj_exp;
  logic                 recip_valid = 1'b0;
  logic                 recip_tag = 1'b0;
  logic [15:0]          recip_mant = '0;
  logic [9:0]           recip_exp = '0;
  wire  [9:0]           exp_g;
  wire  [9:0]           exp_b;
  wire  [9:0]           exp_c;
  wire  [9:0]           exp_cp;
  wire  [9:0]           exp_t;
  wire  [9:0]           exp_r;
  wire  [9:0]           exp_ia;
  wire  [39:0]          draw;
  wire  [9:0]           scale_d;
  wire  [15:0]          lambda;

  giu_vector #(.LANES(LANES)) dut (.*);

  always #1 clk = ~clk;

  localparam [1:0] KIND_DOT  = 2'd1;
  localparam [1:0] KIND_ELEM = 2'd2;
  localparam [2:0] DEST_GD   = 3'd1;
  localparam [2:0] DEST_GRAW = 3'd2;
  localparam [2:0] DEST_URAW = 3'd3;
  localparam [2:0] DEST_S    = 3'd4;
  localparam [2:0] DEST_T    = 3'd5;
  localparam [2:0] DEST_Q    = 3'd6;
  localparam [2:0] SX_S      = 3'd0;
  localparam [2:0] SX_R      = 3'd1;

  // Normalizer rules
  // k is the bit length of the larger magnitude less 15, and each part is scaled by 2^-k and
  // rounded half up to 16 bits, clamped to +-32767.
  function automatic int length40(input logic [39:0] re, input logic [39:0] im);
    logic [39:0] bits;
    int          length;
    bits = (re[39] ? ~re : re) | (im[39] ? ~im : im);
    length = 0;
    for (int b = 0; b < 40; b++)
      if (bits[b])
        length = b + 1;
    return length;
  endfunction

  function automatic int scale_k(input logic [39:0] re, input logic [39:0] im);
    int length;
    length = length40(re, im);
    return (length == 0) ? 0 : length - 15;
  endfunction

  function automatic logic [15:0] mantissa(input logic [39:0] part, input int k);
    longint value;
    longint doubled;
    longint rounded;
    value = longint'($signed(part));
    doubled = (k <= 1) ? (value <<< (1 - k)) : (value >>> (k - 1));
    rounded = (doubled >>> 1) + (doubled & 1);
    if (rounded > 32767)
      rounded = 32767;
    if (rounded < -32767)
      rounded = -32767;
    return rounded[15:0];
  endfunction

  // Uniform in -2^bits to 2^bits - 1
  function automatic logic [39:0] random_part(input int bits);
    longint value;
    value = {$urandom, $urandom};
    return 40'(value >>> (63 - bits));
  endfunction

  // Scoreboard
  // Each s or t result gives its done pulse three edges after the edge that takes it, and the
  // values below must stand in that cycle.
  typedef struct {
    int          edge_due;
    logic        is_t;
    logic [31:0] mant;
    logic [9:0]  exponent;
    string       context_text;
  } scalar_t;

  scalar_t     scalars [$];
  int          edges = 0;
  int          errors = 0;
  int          s_checked = 0;
  int          t_checked = 0;
  int          recip_checked = 0;
  logic [9:0]  model_exp_s = '0;
  logic [9:0]  model_exp_r = '0;
  logic [9:0]  model_exp_ia = '0;
  logic [15:0] model_r = '0;
  logic [15:0] model_ia = '0;
  logic        recip_checking = 1'b0;
  string       recip_text = "";

  always @(posedge clk)
    edges++;

  // Reciprocal results as the unit must keep them
  always @(posedge clk) begin
    if (recip_valid && recip_tag) begin
      model_ia     <= recip_mant;
      model_exp_ia <= recip_exp;
      recip_text   <= "after a tagged reciprocal";
    end
    if (recip_valid && !recip_tag) begin
      model_r     <= recip_mant;
      model_exp_r <= recip_exp;
      recip_text  <= "after an untagged reciprocal";
    end
  end

  // Checker, in the middle of the cycle
  always @(negedge clk) begin
    if (s_done || t_done) begin
      if (s_done && t_done) begin
        $display("FAIL s_done and t_done together at edge %0d", edges);
        errors++;
      end else if (scalars.size() == 0) begin
        $display("FAIL unexpected %s at edge %0d", s_done ? "s_done" : "t_done", edges);
        errors++;
      end else begin
        scalar_t want;
        want = scalars.pop_front();
        if (want.edge_due != edges || want.is_t !== t_done) begin
          $display("FAIL %s at edge %0d, want %s at edge %0d (%s)", t_done ? "t_done" : "s_done", edges,
                   want.is_t ? "t_done" : "s_done", want.edge_due, want.context_text);
          errors++;
        end else if (t_done) begin
          t_checked++;
          if (exp_t !== want.exponent) begin
            $display("FAIL exp_t 0x%03x, want 0x%03x (%s)", exp_t, want.exponent, want.context_text);
            errors++;
          end
          if (scalar_y !== want.mant) begin
            $display("FAIL t mantissa 0x%08x, want 0x%08x (%s)", scalar_y, want.mant, want.context_text);
            errors++;
          end
        end else begin
          s_checked++;
          if (scalar_x !== want.mant) begin
            $display("FAIL s mantissa 0x%08x, want 0x%08x (%s)", scalar_x, want.mant, want.context_text);
            errors++;
          end
        end
      end
    end
    if (recip_checking) begin
      recip_checked++;
      if (exp_r !== model_exp_r || scalar_x[31:16] !== model_r) begin
        $display("FAIL r 0x%04x exp_r 0x%03x, want 0x%04x 0x%03x (%s)", scalar_x[31:16], exp_r, model_r,
                 model_exp_r, recip_text);
        errors++;
      end
      if (exp_ia !== model_exp_ia || scalar_y[31:16] !== model_ia) begin
        $display("FAIL 1/a_jj 0x%04x exp_ia 0x%03x, want 0x%04x 0x%03x (%s)", scalar_y[31:16], exp_ia,
                 model_ia, model_exp_ia, recip_text);
        errors++;
      end
    end
  end

  // Stimulus, on the falling edge
  // Outside a result the fields either hold, as the reduce unit leaves them, or carry other values.
  logic scramble_idle = 1'b0;

  task automatic idle_cycle();
    res_valid   <= 1'b0;
    recip_valid <= 1'b0;
    if (scramble_idle) begin
      res_kind <= 2'($urandom);
      res_dest <= 3'($urandom);
      res_dot  <= {$urandom, $urandom, $urandom};
      res_lane <= {10{$urandom}};
    end
    @(negedge clk);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      idle_cycle();
  endtask

  task automatic send_scalar(input logic is_t, input int bits, input string context_text);
    logic [39:0] re;
    logic [39:0] im;
    scalar_t     want;
    int          k;
    re = random_part(bits);
    im = random_part($urandom_range(0, bits));
    if ($urandom_range(0, 1))
      {re, im} = {im, re};
    k = scale_k(re, im);
    recip_valid <= 1'b0;
    res_valid <= 1'b1;
    res_kind  <= is_t ? KIND_ELEM : KIND_DOT;
    res_dest  <= is_t ? DEST_T : DEST_S;
    res_index <= 4'($urandom);
    if (is_t) begin
      res_lane        <= {10{$urandom}};
      res_lane[79:0]  <= {re, im};
      res_dot         <= {$urandom, $urandom, $urandom};
    end else begin
      res_dot  <= {re, im};
      res_lane <= {10{$urandom}};
    end
    want.edge_due = edges + 4;
    want.is_t = is_t;
    want.mant = {mantissa(re, k), mantissa(im, k)};
    want.context_text = context_text;
    if (is_t) begin
      want.exponent = model_exp_s + model_exp_ia + 10'(k);
    end else begin
      model_exp_s = u_ex + exp_g + 10'(k);
      want.exponent = model_exp_s;
    end
    scalars.push_back(want);
    @(negedge clk);
  endtask

  // A result for another destination, which must leave s and t alone
  task automatic send_other(input logic [2:0] dest, input logic [1:0] kind);
    recip_valid <= 1'b0;
    res_valid <= 1'b1;
    res_kind  <= kind;
    res_dest  <= dest;
    res_index <= 4'($urandom);
    res_buf   <= 1'($urandom);
    res_dot   <= {$urandom, $urandom, $urandom};
    res_lane  <= {10{$urandom}};
    @(negedge clk);
  endtask

  function automatic string dest_name(input logic [2:0] dest, input logic [1:0] kind);
    case (dest)
      DEST_GD:   return "a Gram d result";
      DEST_GRAW: return "a Gram raw result";
      DEST_URAW: return (kind == KIND_DOT) ? "an update dot result" : "an update element result";
      DEST_Q:    return "a q result";
      default:   return "an s result";
    endcase
  endfunction

  task automatic send_recip(input logic tag);
    res_valid   <= 1'b0;
    recip_valid <= 1'b1;
    recip_tag   <= tag;
    recip_mant  <= 16'($urandom);
    recip_exp   <= 10'($urandom);
    @(negedge clk);
  endtask

  // One report's worth of scalars: s, then t, then another result follower_gap cycles after t (none at 0)
  task automatic report_scalars(input int follower_gap, input logic [2:0] dest, input logic [1:0] kind);
    string text;
    u_ex <= 10'($urandom);
    idle(2);
    send_scalar(1'b0, $urandom_range(0, 39), "s of the report");
    idle($urandom_range(0, 4));
    send_recip(1'b1);
    idle($urandom_range(1, 3));
    if (follower_gap == 0) begin
      text = "t alone";
      send_scalar(1'b1, $urandom_range(0, 39), text);
    end else begin
      if (follower_gap == 1)
        text = $sformatf("t followed by %s in the next cycle", dest_name(dest, kind));
      else
        text = $sformatf("t followed by %s %0d cycles later", dest_name(dest, kind), follower_gap);
      send_scalar(1'b1, $urandom_range(0, 39), text);
      idle(follower_gap - 1);
      if (dest == DEST_S)
        send_scalar(1'b0, $urandom_range(0, 39), "s behind a t");
      else
        send_other(dest, kind);
    end
    idle(6);
  endtask

  logic [2:0] follower_dests [6] = '{DEST_GD, DEST_GRAW, DEST_URAW, DEST_URAW, DEST_Q, DEST_S};
  logic [1:0] follower_kinds [6] = '{KIND_DOT, KIND_DOT, KIND_DOT, KIND_ELEM, KIND_DOT, KIND_DOT};

  initial begin
    sx_sel <= SX_R;
    sy_sel <= 1'b0;
    repeat (4)
      @(negedge clk);
    core_rst_n <= 1'b1;
    @(negedge clk);

    // Gram exponent from a normalization with no raw entries, which gives the scale itself
    g_norm_req   <= 1'b1;
    g_norm_buf   <= 1'b0;
    g_norm_scale <= 10'h2F3;
    @(negedge clk);
    g_norm_req <= 1'b0;
    idle(10);
    if (exp_g !== 10'h2F3) begin
      $display("FAIL exp_g 0x%03x after the Gram normalization, want 0x2f3", exp_g);
      errors++;
    end

    // Reciprocal results in either order, each checked in every cycle after it
    send_recip(1'b0);
    send_recip(1'b1);
    recip_checking = 1'b1;
    for (int n = 0; n < 200; n++) begin
      send_recip(1'($urandom));
      idle($urandom_range(0, 2));
    end
    recip_checking = 1'b0;
    sx_sel <= SX_S;
    sy_sel <= 1'b1;
    idle(2);

    // s and t with every kind of result in the cycle after t, and further behind
    for (int round = 0; round < 2; round++) begin
      scramble_idle = (round == 1);
      for (int n = 0; n < 60; n++) begin
        int pick;
        pick = n % 6;
        report_scalars(1 + (n / 6) % 3, follower_dests[pick], follower_kinds[pick]);
      end
      for (int n = 0; n < 20; n++)
        report_scalars(0, DEST_S, KIND_DOT);
    end

    // A t cut by the core reset gives no t_done, and the first t after the reset stands
    u_ex <= 10'h011;
    idle(2);
    send_scalar(1'b0, 30, "s before the core reset");
    idle(6);
    send_recip(1'b1);
    idle(2);
    send_scalar(1'b1, 30, "t cut by the core reset");
    scalars.delete();
    core_rst_n <= 1'b0;
    idle(2);
    core_rst_n <= 1'b1;
    send_scalar(1'b1, 25, "t in the first cycle after the core reset");
    send_other(DEST_GD, KIND_DOT);
    idle(8);

    if (scalars.size() != 0) begin
      $display("FAIL %0d done pulses missing", scalars.size());
      errors++;
    end
    if (errors == 0 && s_checked == 181 && t_checked == 161 && recip_checked > 200)
      $display("PASS vector_tb (%0d s, %0d t, %0d reciprocal cycles)", s_checked, t_checked, recip_checked);
    else
      $display("FAIL vector_tb (%0d errors, %0d s, %0d t, %0d reciprocal cycles)", errors, s_checked, t_checked,
               recip_checked);
    $finish;
  end

endmodule
