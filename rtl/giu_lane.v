// Complex multiply-accumulate lane.
// Each beat multiplies two complex 16-bit operands, aligns the product and an optional addend
// by their own shifts, and adds both into a 40-bit complex accumulator in one cycle. Operand
// select and the two multiply stages each take a cycle, so the accumulator is written six
// cycles after issue. The two flight slots interleave their beats, so each slot has its own
// accumulator. A stage is clocked only while it holds a beat, the addend path only for a beat
// that starts a sum, and each accumulator only for a beat of its own slot.
module giu_lane #(
  parameter LANES = 4
) (
  input                       clk,
  input                       core_rst_n,
  input                       scan_en,

  // Operand stage, the cycle after issue
  input                       valid,
  input                       slot,
  input      [1:0]            x_src,
  input      [2:0]            y_src,
  input      [1:0]            z_src,
  input                       conj_x,
  input                       conj_y,
  input                       neg,
  input                       p_en,
  input                       first,
  input      [6:0]            shift_p,
  input      [6:0]            shift_z,
  input      [31:0]           vec_p,
  input      [31:0]           vec_z,
  input      [31:0]           scalar_x,
  input      [31:0]           scalar_y,
  input      [1:0]            mem_src,
  input                       half,

  // Captured memory entries of this lane, two cycles after issue
  input      [3*(4/LANES)*32-1:0] mem_ways,

  output     [79:0]           acc
);

  localparam       WAYS     = 3 * (4 / LANES);
  localparam [1:0] X_MEM    = 2'd0;
  localparam [1:0] X_VEC    = 2'd1;
  localparam [1:0] X_SCALAR = 2'd2;
  localparam [2:0] Y_MEM    = 3'd0;
  localparam [2:0] Y_VEC_P  = 3'd1;
  localparam [2:0] Y_VEC_Z  = 3'd2;
  localparam [2:0] Y_SCALAR = 3'd3;
  localparam [1:0] Z_MEM    = 2'd1;
  localparam [1:0] Z_VEC    = 2'd2;
  localparam [31:0] UNIT    = {16'd1, 16'd0};

  // Product term signs: re = +-ac +-bd, im = +-ad +-bc (1 = subtract)
  wire [3:0] sign = {conj_x ^ neg, conj_y ^ neg, ~(conj_x ^ conj_y) ^ neg, neg};

  // Memory way of this beat: source, then half at two lanes
  reg [WAYS-1:0] way;
  integer w;

  always @(*) begin
    for (w = 0; w < WAYS; w = w + 1)
      way[w] = ({30'd0, mem_src} == w / (4 / LANES)) && ((4 / LANES == 1) || ({31'd0, half} == w % 2));
  end

  // Stage valids
  // Every bit has its own reset, because the shortest core reset (four cycles) would not drain
  // a shift from valid through the five stages.
  reg [5:1] stage_valid;

  always @(posedge clk) begin
    if (!core_rst_n)
      stage_valid <= 5'd0;
    else
      stage_valid <= {stage_valid[4:1], valid};
  end

  // Stage 1: non-memory operands and one-hot selects
  reg  [31:0]     x_other;
  reg  [31:0]     y_other;
  reg  [31:0]     z_other;
  reg  [WAYS-1:0] x_way;
  reg  [WAYS-1:0] y_way;
  reg  [WAYS-1:0] z_way;
  reg             x_keep;
  reg             y_keep;
  reg             z_keep;
  reg             s1_first;
  reg             s1_slot;
  reg  [3:0]      s1_sign;
  reg  [6:0]      s1_shift_p;
  reg  [6:0]      s1_shift_z;
  wire            operand_clk;
  wire            x_other_clk;
  wire            z_other_clk;

  giu_icg u_operand_icg (
    .clk     (clk),
    .en      (valid),
    .test_en (scan_en),
    .gclk    (operand_clk)
  );

  // x_other and z_other are read only through x_keep and z_keep, which load the same conditions
  // as their gates.
  giu_icg u_x_other_icg (
    .clk     (clk),
    .en      (p_en && x_src != X_MEM),
    .test_en (scan_en),
    .gclk    (x_other_clk)
  );

  giu_icg u_z_other_icg (
    .clk     (clk),
    .en      (z_src == Z_VEC),
    .test_en (scan_en),
    .gclk    (z_other_clk)
  );

  always @(posedge x_other_clk) begin
    case (x_src)
      X_VEC:    x_other <= vec_p;
      X_SCALAR: x_other <= scalar_x;
      default:  x_other <= UNIT;
    endcase
  end

  always @(posedge z_other_clk)
    z_other <= vec_z;

  always @(posedge operand_clk) begin
    case (y_src)
      Y_VEC_P:  y_other <= vec_p;
      Y_VEC_Z:  y_other <= vec_z;
      Y_SCALAR: y_other <= scalar_y;
      default:  y_other <= UNIT;
    endcase
    x_way      <= (p_en && x_src == X_MEM) ? way : {WAYS{1'b0}};
    y_way      <= (p_en && y_src == Y_MEM) ? way : {WAYS{1'b0}};
    z_way      <= (z_src == Z_MEM) ? way : {WAYS{1'b0}};
    x_keep     <= p_en && (x_src != X_MEM);
    y_keep     <= p_en && (y_src != Y_MEM);
    z_keep     <= (z_src == Z_VEC);
    s1_first   <= first;
    s1_slot    <= slot;
    s1_sign    <= p_en ? sign : 4'd0;
    s1_shift_p <= shift_p;
    s1_shift_z <= shift_z;
  end

  // Stage 2: operand select as one AND-OR level. A beat without a product has both operands
  // zero, so the products need no gating.
  reg [31:0] x_select;
  reg [31:0] y_select;
  reg [31:0] z_select;

  always @(*) begin
    x_select = x_keep ? x_other : 32'd0;
    y_select = y_keep ? y_other : 32'd0;
    z_select = z_keep ? z_other : 32'd0;
    for (w = 0; w < WAYS; w = w + 1) begin
      x_select = x_select | (x_way[w] ? mem_ways[w*32 +: 32] : 32'd0);
      y_select = y_select | (y_way[w] ? mem_ways[w*32 +: 32] : 32'd0);
      z_select = z_select | (z_way[w] ? mem_ways[w*32 +: 32] : 32'd0);
    end
  end

  reg [31:0] x;
  reg [31:0] y;
  reg [31:0] z;
  reg        sel_first;
  reg        sel_slot;
  reg [3:0]  sel_sign;
  reg [6:0]  sel_shift_p;
  reg [6:0]  sel_shift_z;
  wire       select_clk;
  wire       select_addend_clk;

  giu_icg u_select_icg (
    .clk     (clk),
    .en      (stage_valid[1]),
    .test_en (scan_en),
    .gclk    (select_clk)
  );

  // The addend path (z, s2_z, s3_z, the shift_z chain and addend_*) reaches the accumulator only
  // on a first beat, so it loads only for one.
  giu_icg u_select_addend_icg (
    .clk     (clk),
    .en      (stage_valid[1] && s1_first),
    .test_en (scan_en),
    .gclk    (select_addend_clk)
  );

  always @(posedge select_clk) begin
    x           <= x_select;
    y           <= y_select;
    sel_first   <= s1_first;
    sel_slot    <= s1_slot;
    sel_sign    <= s1_sign;
    sel_shift_p <= s1_shift_p;
  end

  always @(posedge select_addend_clk) begin
    z           <= z_select;
    sel_shift_z <= s1_shift_z;
  end

  // Stage 3: partial products
  wire signed [15:0] xa = x[31:16];
  wire signed [15:0] xb = x[15:0];
  wire signed [15:0] yc = y[31:16];
  wire signed [15:0] yd = y[15:0];

  // Each 16x16 product is split on the second operand into a signed high byte and an
  // unsigned low byte, so this stage holds only 16x8 multipliers.
  wire signed [7:0] yc_high = yc[15:8];
  wire signed [8:0] yc_low  = {1'b0, yc[7:0]};
  wire signed [7:0] yd_high = yd[15:8];
  wire signed [8:0] yd_low  = {1'b0, yd[7:0]};

  reg signed [23:0] ac_high;
  reg signed [24:0] ac_low;
  reg signed [23:0] bd_high;
  reg signed [24:0] bd_low;
  reg signed [23:0] ad_high;
  reg signed [24:0] ad_low;
  reg signed [23:0] bc_high;
  reg signed [24:0] bc_low;
  reg               s2_first;
  reg               s2_slot;
  reg        [3:0]  s2_sign;
  reg        [6:0]  s2_shift_p;
  reg        [6:0]  s2_shift_z;
  reg        [31:0] s2_z;
  wire              partial_clk;
  wire              partial_addend_clk;

  giu_icg u_partial_icg (
    .clk     (clk),
    .en      (stage_valid[2]),
    .test_en (scan_en),
    .gclk    (partial_clk)
  );

  giu_icg u_partial_addend_icg (
    .clk     (clk),
    .en      (stage_valid[2] && sel_first),
    .test_en (scan_en),
    .gclk    (partial_addend_clk)
  );

  always @(posedge partial_clk) begin
    ac_high    <= xa * yc_high;
    ac_low     <= xa * yc_low;
    bd_high    <= xb * yd_high;
    bd_low     <= xb * yd_low;
    ad_high    <= xa * yd_high;
    ad_low     <= xa * yd_low;
    bc_high    <= xb * yc_high;
    bc_low     <= xb * yc_low;
    s2_first   <= sel_first;
    s2_slot    <= sel_slot;
    s2_sign    <= sel_sign;
    s2_shift_p <= sel_shift_p;
  end

  always @(posedge partial_addend_clk) begin
    s2_shift_z <= sel_shift_z;
    s2_z       <= z;
  end

  // Stage 4: one carry-save sum a component, negated parts as inverted bits plus carries
  function automatic [33:0] part_high;
    input signed [23:0] value;
    input               invert;
    begin
      part_high = {{2{value[23]}}, value, 8'd0} ^ {34{invert}};
    end
  endfunction

  function automatic [33:0] part_low;
    input signed [24:0] value;
    input               invert;
    begin
      part_low = {{9{value[24]}}, value} ^ {34{invert}};
    end
  endfunction

  wire [33:0] carry_re = {31'd0, s2_sign[0] & s2_sign[1], s2_sign[0] ^ s2_sign[1], 1'b0};
  wire [33:0] carry_im = {31'd0, s2_sign[2] & s2_sign[3], s2_sign[2] ^ s2_sign[3], 1'b0};

  reg signed [33:0] prod_re;
  reg signed [33:0] prod_im;
  reg        [31:0] s3_z;
  reg               s3_first;
  reg               s3_slot;
  reg        [6:0]  s3_shift_p;
  reg        [6:0]  s3_shift_z;
  wire              sum_clk;
  wire              sum_addend_clk;

  giu_icg u_sum_icg (
    .clk     (clk),
    .en      (stage_valid[3]),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  giu_icg u_sum_addend_icg (
    .clk     (clk),
    .en      (stage_valid[3] && s2_first),
    .test_en (scan_en),
    .gclk    (sum_addend_clk)
  );

  always @(posedge sum_clk) begin
    prod_re    <= part_high(ac_high, s2_sign[0]) + part_low(ac_low, s2_sign[0]) +
                  part_high(bd_high, s2_sign[1]) + part_low(bd_low, s2_sign[1]) + carry_re;
    prod_im    <= part_high(ad_high, s2_sign[2]) + part_low(ad_low, s2_sign[2]) +
                  part_high(bc_high, s2_sign[3]) + part_low(bc_low, s2_sign[3]) + carry_im;
    s3_first   <= s2_first;
    s3_slot    <= s2_slot;
    s3_shift_p <= s2_shift_p;
  end

  always @(posedge sum_addend_clk) begin
    s3_z       <= s2_z;
    s3_shift_z <= s2_shift_z;
  end

  // Stage 5: alignment
  function automatic signed [39:0] align;
    input signed [39:0] value;
    input        [6:0]  amount;
    begin
      if (amount[6])
        align = value >>> (~amount + 7'd1);
      else
        align = value <<< amount;
    end
  endfunction

  reg signed [39:0] term_re;
  reg signed [39:0] term_im;
  reg signed [39:0] addend_re;
  reg signed [39:0] addend_im;
  reg               s4_first;
  reg               s4_slot;
  wire              align_clk;
  wire              align_addend_clk;

  giu_icg u_align_icg (
    .clk     (clk),
    .en      (stage_valid[4]),
    .test_en (scan_en),
    .gclk    (align_clk)
  );

  giu_icg u_align_addend_icg (
    .clk     (clk),
    .en      (stage_valid[4] && s3_first),
    .test_en (scan_en),
    .gclk    (align_addend_clk)
  );

  always @(posedge align_clk) begin
    term_re   <= align({{6{prod_re[33]}}, prod_re}, s3_shift_p);
    term_im   <= align({{6{prod_im[33]}}, prod_im}, s3_shift_p);
    s4_first  <= s3_first;
    s4_slot   <= s3_slot;
  end

  always @(posedge align_addend_clk) begin
    addend_re <= align({{24{s3_z[31]}}, s3_z[31:16]}, s3_shift_z);
    addend_im <= align({{24{s3_z[15]}}, s3_z[15:0]}, s3_shift_z);
  end

  // Stage 6: accumulate into the slot's own register
  // Slot 0 in the low half, slot 1 in the high half
  reg        [79:0] acc_re;
  reg        [79:0] acc_im;
  reg               last_slot;
  wire              slot0_clk;
  wire              slot1_clk;

  wire signed [39:0] acc_slot_re = s4_slot ? acc_re[79:40] : acc_re[39:0];
  wire signed [39:0] acc_slot_im = s4_slot ? acc_im[79:40] : acc_im[39:0];
  wire signed [39:0] acc_next_re = (s4_first ? addend_re : acc_slot_re) + term_re;
  wire signed [39:0] acc_next_im = (s4_first ? addend_im : acc_slot_im) + term_im;

  giu_icg u_slot0_icg (
    .clk     (clk),
    .en      (stage_valid[5] && !s4_slot),
    .test_en (scan_en),
    .gclk    (slot0_clk)
  );

  giu_icg u_slot1_icg (
    .clk     (clk),
    .en      (stage_valid[5] && s4_slot),
    .test_en (scan_en),
    .gclk    (slot1_clk)
  );

  // The two slots are halves of one vector rather than an array, because an array written under
  // two clocks is read as a memory with two write clocks. Each slot's block writes its own half of
  // the shared sum. The write condition keeps the stage valid, because the alignment stage holds
  // the last beat's term over idle cycles, where an ungated pipe would hold zero.
  always @(posedge slot0_clk) begin
    if (stage_valid[5] && !s4_slot) begin
      acc_re[39:0] <= acc_next_re;
      acc_im[39:0] <= acc_next_im;
    end
  end

  always @(posedge slot1_clk) begin
    if (stage_valid[5] && s4_slot) begin
      acc_re[79:40] <= acc_next_re;
      acc_im[79:40] <= acc_next_im;
    end
  end

  always @(posedge clk)
    last_slot <= s4_slot;

  assign acc = last_slot ? {acc_re[79:40], acc_im[79:40]} : {acc_re[39:0], acc_im[39:0]};

endmodule
