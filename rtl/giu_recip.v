// Pivot reciprocal.
// A normalized 24-bit operand M in [2^23, 2^24) with exponent e gives r = 1/(M 2^e) as a 16-bit
// mantissa and exponent -(e + 38). A 128-entry seed is refined by one Newton-Raphson step in two
// multiplies of two cycles each. The unit is fully pipelined and takes one operand a cycle; the
// pivot has priority and a waiting a_jj operand is held for one cycle. Each stage is clocked only
// when the stage before it holds an operand.
module giu_recip (
  input             clk,
  input             core_rst_n,
  input             scan_en,

  input             pivot_valid,
  input      [23:0] pivot_mant,
  input      [9:0]  pivot_exp,
  input             ajj_valid,
  input      [23:0] ajj_mant,
  input      [9:0]  ajj_exp,

  input             pivot_acc,
  input             pivot_drop,

  output reg        recip_valid,
  output reg        recip_tag,
  output reg [15:0] recip_mant,
  output reg [9:0]  recip_exp
);

  // Seed table, y0 = round(2^24 / (257 + 2 idx))
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic [15:0] seed_value;
    input integer index;
    reg   [31:0]  divisor;
    reg   [31:0]  quotient;
    begin
      divisor    = 32'd257 + 32'd2 * index;
      quotient   = (32'd33554432 + divisor) / (32'd2 * divisor);
      seed_value = quotient[15:0];
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  wire [2047:0] seed_table;

  genvar n;
  generate
    for (n = 0; n < 128; n = n + 1) begin : gen_seed
      assign seed_table[n*16 +: 16] = seed_value(n);
    end
  endgenerate

  // Input select
  reg        held_valid;
  reg [23:0] held_mant;
  reg [9:0]  held_exp;

  wire        ajj_any  = ajj_valid || held_valid;
  wire [23:0] ajj_m    = held_valid ? held_mant : ajj_mant;
  wire [9:0]  ajj_e    = held_valid ? held_exp : ajj_exp;
  wire        in_valid = pivot_valid || ajj_any;
  wire        in_tag   = !pivot_valid;
  wire [23:0] in_mant  = pivot_valid ? pivot_mant : ajj_m;
  wire [9:0]  in_exp   = pivot_valid ? pivot_exp : ajj_e;
  wire        held_clk;

  giu_icg u_held_icg (
    .clk     (clk),
    .en      (pivot_valid && ajj_valid && !held_valid),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always @(posedge clk) begin
    if (!core_rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= pivot_valid && ajj_any;
  end

  always @(posedge held_clk) begin
    if (pivot_valid && ajj_valid && !held_valid) begin
      held_mant <= ajj_mant;
      held_exp  <= ajj_exp;
    end
  end

  // Stage 1: seed
  reg        s1_valid;
  reg        s1_tag;
  reg [23:0] s1_mant;
  reg [15:0] s1_seed;
  reg [9:0]  s1_exp;
  wire       stage1_clk;

  giu_icg u_stage1_icg (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (stage1_clk)
  );

  always @(posedge clk) begin
    if (!core_rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= in_valid;
  end

  always @(posedge stage1_clk) begin
    s1_tag  <= in_tag;
    s1_mant <= in_mant;
    s1_seed <= seed_table[in_mant[22:16]*16 +: 16];
    s1_exp  <= 10'd0 - in_exp - 10'd38;
  end

  // Stages 2 and 3: p = M y0, t = p >> 23
  reg        s2_valid;
  reg        s2_tag;
  reg [15:0] s2_seed;
  reg [9:0]  s2_exp;
  reg [31:0] p_high;
  reg [31:0] p_low;
  wire       stage2_clk;

  giu_icg u_stage2_icg (
    .clk     (clk),
    .en      (s1_valid),
    .test_en (scan_en),
    .gclk    (stage2_clk)
  );

  always @(posedge clk) begin
    if (!core_rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always @(posedge stage2_clk) begin
    s2_tag  <= s1_tag;
    s2_seed <= s1_seed;
    s2_exp  <= s1_exp;
    p_high  <= s1_mant * s1_seed[15:8];
    p_low   <= s1_mant * s1_seed[7:0];
  end

  // Only the top of p is used
  /* verilator lint_off UNUSEDSIGNAL */
  wire [39:0] p = {p_high, 8'd0} + {8'd0, p_low};
  /* verilator lint_on UNUSEDSIGNAL */

  reg        s3_valid;
  reg        s3_tag;
  reg [15:0] s3_seed;
  reg [9:0]  s3_exp;
  reg [16:0] t;
  wire       stage3_clk;

  giu_icg u_stage3_icg (
    .clk     (clk),
    .en      (s2_valid),
    .test_en (scan_en),
    .gclk    (stage3_clk)
  );

  always @(posedge clk) begin
    if (!core_rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always @(posedge stage3_clk) begin
    s3_tag  <= s2_tag;
    s3_seed <= s2_seed;
    s3_exp  <= s2_exp;
    t       <= p[39:23];
  end

  // Stages 4 and 5: y1 = y0 (2^17 - t), plus the rounding constant
  reg        s4_valid;
  reg        s4_tag;
  reg [15:0] s4_seed;
  reg [9:0]  s4_exp;
  reg [24:0] yt_high;
  reg [23:0] yt_low;
  wire       stage4_clk;

  giu_icg u_stage4_icg (
    .clk     (clk),
    .en      (s3_valid),
    .test_en (scan_en),
    .gclk    (stage4_clk)
  );

  always @(posedge clk) begin
    if (!core_rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always @(posedge stage4_clk) begin
    s4_tag  <= s3_tag;
    s4_seed <= s3_seed;
    s4_exp  <= s3_exp;
    yt_high <= s3_seed * t[16:8];
    yt_low  <= s3_seed * t[7:0];
  end

  /* verilator lint_off UNUSEDSIGNAL */
  wire [34:0] y1_rounded = {2'd0, s4_seed, 17'd0} + 35'd65536 - {2'd0, yt_high, 8'd0} - {11'd0, yt_low};
  /* verilator lint_on UNUSEDSIGNAL */

  reg        s5_valid;
  reg        s5_tag;
  reg [9:0]  s5_exp;
  reg [17:0] y1_top;
  wire       stage5_clk;

  giu_icg u_stage5_icg (
    .clk     (clk),
    .en      (s4_valid),
    .test_en (scan_en),
    .gclk    (stage5_clk)
  );

  always @(posedge clk) begin
    if (!core_rst_n)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  always @(posedge stage5_clk) begin
    s5_tag <= s4_tag;
    s5_exp <= s4_exp;
    y1_top <= y1_rounded[34:17];
  end

  // Stage 6: clamp
  wire output_clk;

  giu_icg u_output_icg (
    .clk     (clk),
    .en      (s5_valid),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always @(posedge clk) begin
    if (!core_rst_n)
      recip_valid <= 1'b0;
    else
      recip_valid <= s5_valid;
  end

  always @(posedge output_clk) begin
    recip_tag  <= s5_tag;
    recip_exp  <= s5_exp;
    recip_mant <= (y1_top > 18'd32767) ? 16'd32767 : y1_top[15:0];
  end

  // Pivot deadline: r must be at the lanes at most 11 cycles after the last pivot accumulate
  reg       pivot_wait;
  reg [4:0] pivot_age;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      pivot_wait <= 1'b0;
      pivot_age  <= 5'd0;
    end else if (pivot_acc) begin
      pivot_wait <= 1'b1;
      pivot_age  <= 5'd1;
    end else if (pivot_drop || (recip_valid && !recip_tag)) begin
      pivot_wait <= 1'b0;
      pivot_age  <= 5'd0;
    end else if (pivot_wait) begin
      pivot_age <= pivot_age + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (core_rst_n && pivot_wait)
      assert (pivot_age <= 5'd11 && !(pivot_age == 5'd11 && !(recip_valid && !recip_tag)))
        else $error("pivot reciprocal later than 11 cycles after the last pivot accumulate");
  end

endmodule
