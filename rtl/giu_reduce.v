// Lane result stage and pivot front end.
// A tag issued with each result-producing beat reaches this unit with the accumulators. Dot
// products are summed across lanes, element results pass through per lane, and update results
// are rounded to the copy exponent and assembled into inverse words (two beats a word at two
// lanes) with the running maximum bit length. The pivot q is aligned against d, checked
// against the floor or raised to lambda, and normalized to 24 bits for the reciprocal. Each
// payload group is clocked only when the valid of the value it takes is set, while the valid
// bits stay on the free clock.
module giu_reduce #(
  parameter LANES = 4
) (
  input                    clk,
  input                    core_rst_n,
  input                    scan_en,

  input  [LANES*80-1:0]    lane_acc,

  // Result tag, the cycle after issue
  input                    tag_valid,
  input                    tag_slot,
  input  [1:0]             tag_kind,
  input  [2:0]             tag_dest,
  input  [3:0]             tag_index,
  input                    tag_buf,
  input                    tag_zero_j,
  input  [3:0]             tag_subband,
  input  [3:0]             tag_row,
  input  [1:0]             tag_col,
  input                    tag_half,
  input                    tag_three,
  input                    tag_last,
  input  [LANES-1:0]       tag_live,

  // Results to the vector unit and the sequencer
  output reg               res_valid,
  output reg               res_slot,
  output reg [1:0]         res_kind,
  output reg [2:0]         res_dest,
  output reg [3:0]         res_index,
  output reg               res_buf,
  output reg               res_zero_j,
  output reg [79:0]        res_dot,
  output reg [LANES*80-1:0] res_lane,

  // Inverse writes
  output reg               wr_valid,
  output reg [3:0]         wr_subband,
  output reg [3:0]         wr_row,
  output reg [1:0]         wr_col,
  output reg [127:0]       wr_data,
  output reg               lmax_done,
  output reg [3:0]         lmax_value,

  // Pivot
  input  [39:0]            piv_draw,
  input  [9:0]             piv_scale_d,
  input  [9:0]             piv_exp_g,
  input  [9:0]             piv_exp_b,
  input  [15:0]            piv_lambda,
  input  [15:0]            piv_floor,
  input                    piv_rebuild,
  output reg               pivot_acc,
  output reg               pivot_valid,
  output reg [23:0]        pivot_mant,
  output reg [9:0]         pivot_exp,
  output reg               pivot_drop,
  output reg               pivot_raised
);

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
  localparam       HALVES      = 4 / LANES;

  // Tag delay to the accumulator
  localparam DEPTH = 6;

  reg [DEPTH-1:0] delay_valid;

  // Each stage of the tag delay is written on its own gated clock. The stages are slices of one
  // vector a field rather than arrays, because an array written under several clocks is read as a
  // memory with several write clocks.
  /* verilator lint_off MULTIDRIVEN */
  reg [DEPTH-1:0] delay_slot;
  reg [2*DEPTH-1:0] delay_kind;
  reg [3*DEPTH-1:0] delay_dest;
  reg [4*DEPTH-1:0] delay_index;
  reg [DEPTH-1:0] delay_buf;
  reg [DEPTH-1:0] delay_zero_j;
  reg [4*DEPTH-1:0] delay_sub;
  reg [4*DEPTH-1:0] delay_row;
  reg [2*DEPTH-1:0] delay_col;
  reg [DEPTH-1:0] delay_half;
  reg [DEPTH-1:0] delay_three;
  reg [DEPTH-1:0] delay_last;
  reg [LANES*DEPTH-1:0] delay_live;
  /* verilator lint_on MULTIDRIVEN */

  wire [DEPTH-1:0] delay_load = {delay_valid[DEPTH-2:0], tag_valid};

  always @(posedge clk) begin
    if (!core_rst_n)
      delay_valid <= {DEPTH{1'b0}};
    else
      delay_valid <= delay_load;
  end

  // One gate a stage, opened by the valid that the stage takes
  genvar stage;

  generate
    for (stage = 0; stage < DEPTH; stage = stage + 1) begin : gen_delay
      wire delay_clk;

      giu_icg u_delay_icg (
        .clk     (clk),
        .en      (delay_load[stage]),
        .test_en (scan_en),
        .gclk    (delay_clk)
      );

      if (stage == 0) begin : gen_first
        always @(posedge delay_clk) begin
          delay_slot[0] <= tag_slot;
          delay_kind[0 +: 2] <= tag_kind;
          delay_dest[0 +: 3] <= tag_dest;
          delay_index[0 +: 4] <= tag_index;
          delay_buf[0] <= tag_buf;
          delay_zero_j[0] <= tag_zero_j;
          delay_sub[0 +: 4] <= tag_subband;
          delay_row[0 +: 4] <= tag_row;
          delay_col[0 +: 2] <= tag_col;
          delay_half[0] <= tag_half;
          delay_three[0] <= tag_three;
          delay_last[0] <= tag_last;
          delay_live[0 +: LANES] <= tag_live;
        end
      end else begin : gen_next
        always @(posedge delay_clk) begin
          delay_slot[stage] <= delay_slot[stage-1];
          delay_kind[stage*2 +: 2] <= delay_kind[(stage-1)*2 +: 2];
          delay_dest[stage*3 +: 3] <= delay_dest[(stage-1)*3 +: 3];
          delay_index[stage*4 +: 4] <= delay_index[(stage-1)*4 +: 4];
          delay_buf[stage] <= delay_buf[stage-1];
          delay_zero_j[stage] <= delay_zero_j[stage-1];
          delay_sub[stage*4 +: 4] <= delay_sub[(stage-1)*4 +: 4];
          delay_row[stage*4 +: 4] <= delay_row[(stage-1)*4 +: 4];
          delay_col[stage*2 +: 2] <= delay_col[(stage-1)*2 +: 2];
          delay_half[stage] <= delay_half[stage-1];
          delay_three[stage] <= delay_three[stage-1];
          delay_last[stage] <= delay_last[stage-1];
          delay_live[stage*LANES +: LANES] <= delay_live[(stage-1)*LANES +: LANES];
        end
      end
    end
  endgenerate

  // Kind and destination pairing
  // The dot and lane result gates open on the kind alone, so a destination outside its kind's
  // list would read a result register that was never loaded.
  always @(posedge clk) begin
    if (core_rst_n && tag_valid)
      assert ((tag_kind == KIND_DOT && (tag_dest == DEST_GD || tag_dest == DEST_GRAW || tag_dest == DEST_URAW ||
                                        tag_dest == DEST_S || tag_dest == DEST_Q)) ||
              (tag_kind == KIND_ELEM && (tag_dest == DEST_URAW || tag_dest == DEST_T)) ||
              (tag_kind == KIND_UPDATE && tag_dest == DEST_NONE))
        else $error("result tag of kind %0d with destination %0d", tag_kind, tag_dest);
  end

  wire             now_valid  = delay_valid[DEPTH-1];
  wire [1:0]       now_kind   = delay_kind[(DEPTH-1)*2 +: 2];
  wire [2:0]       now_dest   = delay_dest[(DEPTH-1)*3 +: 3];
  wire [LANES-1:0] now_live   = delay_live[(DEPTH-1)*LANES +: LANES];

  // Lane sum
  reg signed [39:0] sum_re;
  reg signed [39:0] sum_im;
  integer l;

  always @(*) begin
    sum_re = 40'sd0;
    sum_im = 40'sd0;
    for (l = 0; l < LANES; l = l + 1) begin
      sum_re = sum_re + $signed(lane_acc[l*80+40 +: 40]);
      sum_im = sum_im + $signed(lane_acc[l*80 +: 40]);
    end
  end

  // Result gates
  wire result_tag_clk;
  wire dot_result_clk;
  wire lane_result_clk;

  giu_icg u_result_tag_icg (
    .clk     (clk),
    .en      (now_valid),
    .test_en (scan_en),
    .gclk    (result_tag_clk)
  );

  giu_icg u_dot_result_icg (
    .clk     (clk),
    .en      (now_valid && now_kind == KIND_DOT),
    .test_en (scan_en),
    .gclk    (dot_result_clk)
  );

  giu_icg u_lane_result_icg (
    .clk     (clk),
    .en      (now_valid && now_kind == KIND_ELEM),
    .test_en (scan_en),
    .gclk    (lane_result_clk)
  );

  always @(posedge clk) begin
    if (!core_rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= now_valid;
  end

  always @(posedge result_tag_clk) begin
    res_slot   <= delay_slot[DEPTH-1];
    res_kind   <= now_kind;
    res_dest   <= now_dest;
    res_index  <= delay_index[(DEPTH-1)*4 +: 4];
    res_buf    <= delay_buf[DEPTH-1];
    res_zero_j <= delay_zero_j[DEPTH-1];
  end

  always @(posedge dot_result_clk)
    res_dot <= {sum_re, sum_im};

  always @(posedge lane_result_clk)
    res_lane <= lane_acc;

  // Update rounding, round_shift by 15 + n and clamp to 16 bits
  function automatic [15:0] round_clamp;
    input signed [39:0] value;
    input               three;
    reg   signed [39:0] shifted;
    begin
      if (three)
        shifted = (value + 40'sd131072) >>> 18;
      else
        shifted = (value + 40'sd65536) >>> 17;
      if (shifted > 40'sd32767)
        round_clamp = 16'sd32767;
      else if (shifted < -40'sd32767)
        round_clamp = -16'sd32767;
      else
        round_clamp = shifted[15:0];
    end
  endfunction

  // Word assembly
  wire write_now = now_valid && (now_kind == KIND_UPDATE);
  reg  [3:0] word_live;
  integer k;
  integer half;

  wire write_word_clk;

  giu_icg u_write_word_icg (
    .clk     (clk),
    .en      (write_now),
    .test_en (scan_en),
    .gclk    (write_word_clk)
  );

  always @(posedge clk) begin
    if (!core_rst_n)
      wr_valid <= 1'b0;
    else
      wr_valid <= write_now && ({31'd0, delay_half[DEPTH-1]} == HALVES - 1);
  end

  always @(posedge write_word_clk) begin
    if (write_now) begin
      // Constant part-selects, decoded by half, so every front end reads the same write
      for (half = 0; half < HALVES; half = half + 1) begin
        if ({31'd0, delay_half[DEPTH-1]} == half) begin
          for (k = 0; k < LANES; k = k + 1) begin
            wr_data[(half*LANES + k)*32 + 16 +: 16] <= round_clamp(lane_acc[k*80+40 +: 40], delay_three[DEPTH-1]);
            wr_data[(half*LANES + k)*32 +: 16]      <= round_clamp(lane_acc[k*80 +: 40], delay_three[DEPTH-1]);
            word_live[half*LANES + k]               <= now_live[k];
          end
        end
      end
      wr_subband <= delay_sub[(DEPTH-1)*4 +: 4];
      wr_row     <= delay_row[(DEPTH-1)*4 +: 4];
      wr_col     <= delay_col[(DEPTH-1)*2 +: 2];
    end
  end

  reg word_last;

  always @(posedge clk) begin
    if (!core_rst_n)
      word_last <= 1'b0;
    else if (write_now && {31'd0, delay_half[DEPTH-1]} == HALVES - 1)
      word_last <= delay_last[DEPTH-1];
  end

  // Copy LMAX, as the bit length of an OR of magnitudes
  // Written mantissas are clamped to 15 bits of magnitude
  function automatic [14:0] magnitude15;
    input [15:0] value;
    begin
      magnitude15 = value[15] ? ~value[14:0] : value[14:0];
    end
  endfunction

  function automatic [3:0] bitlen16;
    input [15:0] value;
    integer b;
    begin
      bitlen16 = 4'd0;
      for (b = 0; b < 15; b = b + 1)
        if (value[b])
          bitlen16 = b[3:0] + 4'd1;
    end
  endfunction

  reg [14:0] lmax_or;
  reg [14:0] word_or;
  integer e;

  always @(*) begin
    word_or = 15'd0;
    for (e = 0; e < 4; e = e + 1)
      if (word_live[e])
        word_or = word_or | magnitude15(wr_data[e*32+16 +: 16]) | magnitude15(wr_data[e*32 +: 16]);
  end

  always @(posedge clk) begin
    if (!core_rst_n)
      lmax_done <= 1'b0;
    else
      lmax_done <= wr_valid && word_last;
  end

  // The gate also opens in reset, because a core reset between two words of a job must clear the
  // bits already gathered, or they reach the next job's LMAX.
  wire lmax_clk;

  giu_icg u_lmax_icg (
    .clk     (clk),
    .en      (wr_valid || !core_rst_n),
    .test_en (scan_en),
    .gclk    (lmax_clk)
  );

  always @(posedge lmax_clk) begin
    if (!core_rst_n)
      lmax_or <= 15'd0;
    else if (wr_valid && word_last)
      lmax_or <= 15'd0;
    else if (wr_valid)
      lmax_or <= lmax_or | word_or;
    if (wr_valid && word_last)
      lmax_value <= bitlen16({1'b0, lmax_or | word_or});
  end

  // Pivot precompute from the stable d, g and b exponents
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

  reg signed [11:0] limit_d;
  reg signed [11:0] offset_dq;
  reg signed [11:0] limit_q;
  reg signed [11:0] turn;

  wire [5:0]         length_d = bitlen40(piv_draw);
  wire signed [11:0] scale_d  = {{2{piv_scale_d[9]}}, piv_scale_d};
  wire signed [11:0] scale_q  = {{2{piv_exp_g[9]}}, piv_exp_g} + {{2{piv_exp_b[9]}}, piv_exp_b};

  wire precompute_clk;

  giu_icg u_precompute_icg (
    .clk     (clk),
    .en      (pivot_acc),
    .test_en (scan_en),
    .gclk    (precompute_clk)
  );

  always @(posedge precompute_clk) begin
    limit_d   <= 12'sd46 - $signed({6'd0, length_d});
    offset_dq <= scale_d - scale_q + 12'sd46;
    limit_q   <= scale_q - scale_d - $signed({6'd0, length_d}) + 12'sd46;
    turn      <= scale_d - scale_q + $signed({6'd0, length_d});
  end

  // P1: shifts of d and q
  // The min of each shift is taken against a precomputed turning point of Lq, to keep the
  // subtract off the bit-length path.
  wire q_now = res_valid && res_kind == KIND_DOT && res_dest == DEST_Q;
  wire signed [39:0] q_value = res_dot[79:40];
  wire [5:0] length_q = bitlen40(q_value[39] ? ~q_value : q_value);

  wire signed [11:0] shift_d_alt = offset_dq - $signed({6'd0, length_q});
  wire signed [11:0] shift_q_alt = 12'sd46 - $signed({6'd0, length_q});

  reg               p1_valid;
  reg signed [11:0] shift_d;
  reg signed [11:0] shift_q;
  reg signed [39:0] p1_q;
  reg        [39:0] p1_draw;

  wire p1_clk;

  giu_icg u_p1_icg (
    .clk     (clk),
    .en      (q_now),
    .test_en (scan_en),
    .gclk    (p1_clk)
  );

  always @(posedge clk) begin
    if (!core_rst_n)
      p1_valid <= 1'b0;
    else
      p1_valid <= q_now;
  end

  always @(posedge p1_clk) begin
    shift_d <= ($signed({6'd0, length_q}) > turn) ? shift_d_alt : limit_d;
    shift_q <= ($signed({6'd0, length_q}) > turn) ? shift_q_alt : limit_q;
    p1_q    <= q_value;
    p1_draw <= piv_draw;
  end

  // P2: align d, q, floor and lambda
  function automatic signed [63:0] align64;
    input signed [63:0] value;
    input signed [11:0] amount;
    begin
      if (amount < 0)
        align64 = (amount < -12'sd63) ? (value >>> 63) : (value >>> (-amount));
      else
        align64 = (amount > 12'sd63) ? 64'sd0 : (value <<< amount);
    end
  endfunction

  reg               p2_valid;
  reg signed [48:0] aligned_d;
  reg signed [48:0] aligned_q;
  reg signed [63:0] aligned_floor;
  reg signed [48:0] aligned_lambda;
  reg signed [9:0]  scale_c;

  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [63:0] align_d      = align64({24'd0, p1_draw}, shift_d);
  wire signed [63:0] align_q      = align64({{24{p1_q[39]}}, p1_q}, shift_q);
  wire signed [63:0] align_lambda = align64({32'd0, piv_lambda, 16'd0}, shift_d);
  /* verilator lint_on UNUSEDSIGNAL */

  wire p2_clk;

  giu_icg u_p2_icg (
    .clk     (clk),
    .en      (p1_valid),
    .test_en (scan_en),
    .gclk    (p2_clk)
  );

  always @(posedge clk) begin
    if (!core_rst_n)
      p2_valid <= 1'b0;
    else
      p2_valid <= p1_valid;
  end

  always @(posedge p2_clk) begin
    aligned_d      <= align_d[48:0];
    aligned_q      <= align_q[48:0];
    aligned_floor  <= align64({32'd0, piv_floor, 16'd0}, shift_d);
    aligned_lambda <= align_lambda[48:0];
    scale_c        <= piv_scale_d - shift_d[9:0];
  end

  // P3: subtract, floor and lambda
  // Only the signs of the floor and lambda differences are used
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [49:0] sig_full = aligned_d - aligned_q;
  wire signed [64:0] below_fl = $signed({{16{aligned_d[48]}}, aligned_d}) - $signed({{16{aligned_q[48]}}, aligned_q}) - aligned_floor;
  wire signed [49:0] below_lm = aligned_d - aligned_q - aligned_lambda;
  /* verilator lint_on UNUSEDSIGNAL */
  wire               sig_low  = below_lm[49];
  wire               discard  = !piv_rebuild && ((aligned_d <= aligned_q) || below_fl[64]);

  reg               p3_valid;
  reg signed [48:0] sig;
  reg signed [9:0]  p3_scale_c;

  wire p3_clk;

  giu_icg u_p3_icg (
    .clk     (clk),
    .en      (p2_valid),
    .test_en (scan_en),
    .gclk    (p3_clk)
  );

  always @(posedge clk) begin
    if (!core_rst_n) begin
      p3_valid     <= 1'b0;
      pivot_drop   <= 1'b0;
      pivot_raised <= 1'b0;
    end else begin
      p3_valid     <= p2_valid && !discard;
      pivot_drop   <= p2_valid && discard;
      pivot_raised <= p2_valid && piv_rebuild && sig_low;
    end
  end

  always @(posedge p3_clk) begin
    sig        <= (piv_rebuild && sig_low) ? aligned_lambda : sig_full[48:0];
    p3_scale_c <= scale_c;
  end

  // P4: normalize to 24 bits
  function automatic [5:0] bitlen49;
    input [48:0] value;
    integer b;
    begin
      bitlen49 = 6'd0;
      for (b = 0; b < 49; b = b + 1)
        if (value[b])
          bitlen49 = b[5:0] + 6'd1;
    end
  endfunction

  wire [5:0]  length_s  = bitlen49(sig);
  /* verilator lint_off UNUSEDSIGNAL */
  wire [48:0] sig_left  = sig << (6'd24 - length_s);
  wire [48:0] sig_right = sig >> (length_s - 6'd24);
  /* verilator lint_on UNUSEDSIGNAL */

  wire p4_clk;

  giu_icg u_p4_icg (
    .clk     (clk),
    .en      (p3_valid),
    .test_en (scan_en),
    .gclk    (p4_clk)
  );

  always @(posedge clk) begin
    if (!core_rst_n)
      pivot_valid <= 1'b0;
    else
      pivot_valid <= p3_valid;
  end

  always @(posedge p4_clk) begin
    pivot_mant <= (length_s >= 6'd24) ? sig_right[23:0] : sig_left[23:0];
    pivot_exp  <= p3_scale_c + {4'd0, length_s} - 10'd24;
  end

  // Deadline marker for the reciprocal, in the cycle the accumulators hold q
  always @(*) begin
    pivot_acc = now_valid && now_kind == KIND_DOT && now_dest == DEST_Q;
  end

endmodule
