// Inverse memory: eight macros holding two copies of every subband's inverse.
// Per subband we keep the active-copy pointer and, per copy, the user mask, exponent
// and LMAX. The precoder always wins a macro: its request samples the copy at
// acceptance and is answered exactly three cycles later, masked by that copy's users.
// Updater reads take free macros, updater writes wait in an eight-entry queue, and a
// flip waits until its subband has no queued write and no open precoder session.
module giu_inv_bank (
  input              clk,
  input              core_rst_n,
  input              scan_en,

  input              pc_req_valid,
  input      [3:0]   pc_req_subband,
  input      [3:0]   pc_req_row,
  input      [1:0]   pc_req_col,
  input              pc_req_last,
  output             pc_req_ready,
  output reg         pc_rsp_valid,
  output reg [127:0] pc_rsp_data,
  output reg [7:0]   pc_rsp_exp,

  input              upd_rd_valid,
  input      [3:0]   upd_rd_subband,
  input              upd_rd_copy,
  input      [3:0]   upd_rd_row,
  input      [1:0]   upd_rd_col,
  output             upd_rd_grant,
  output     [127:0] upd_rd_data,

  input              upd_wr_valid,
  input      [3:0]   upd_wr_subband,
  input      [3:0]   upd_wr_row,
  input      [1:0]   upd_wr_col,
  input      [127:0] upd_wr_data,
  output     [3:0]   wq_count,
  output reg [15:0]  wr_pending,

  input              set_y_valid,
  input      [3:0]   set_y_subband,
  input      [15:0]  set_y_mask,
  input      [7:0]   set_y_exp,
  input      [3:0]   set_y_lmax,

  input              flip_valid,
  input      [3:0]   flip_subband,
  output reg [15:0]  flip_pending,

  input      [3:0]   st_subband,
  output             st_ptr,
  output     [15:0]  st_mask_x,
  output     [7:0]   st_exp_x,
  output     [3:0]   st_lmax_x,

  output reg         sts_commit,
  output reg [3:0]   sts_commit_subband
);

  // Copy state, index {copy, subband}
  reg  [15:0] pointer;
  reg  [15:0] copy_mask [0:31];
  reg  [7:0]  copy_exp  [0:31];
  reg  [3:0]  copy_lmax [0:31];

  assign st_ptr = pointer[st_subband];
  assign st_mask_x = copy_mask[{pointer[st_subband], st_subband}];
  assign st_exp_x = copy_exp[{pointer[st_subband], st_subband}];
  assign st_lmax_x = copy_lmax[{pointer[st_subband], st_subband}];

  // Flip selection
  reg         session_open;
  reg  [3:0]  session_subband;
  reg  [15:0] flip_ready;
  reg         flip_now;
  reg  [3:0]  flip_now_subband;
  integer     s;

  always @(*) begin
    flip_ready = flip_pending & ~wr_pending;
    if (upd_wr_valid)
      flip_ready[upd_wr_subband] = 1'b0;
    if (session_open)
      flip_ready[session_subband] = 1'b0;
  end

  always @(*) begin
    flip_now = 1'b0;
    flip_now_subband = 4'd0;
    for (s = 15; s >= 0; s = s - 1) begin
      if (flip_ready[s]) begin
        flip_now = 1'b1;
        flip_now_subband = s[3:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      pointer <= 16'd0;
      flip_pending <= 16'd0;
      sts_commit <= 1'b0;
      sts_commit_subband <= 4'd0;
    end else begin
      if (flip_now)
        pointer[flip_now_subband] <= ~pointer[flip_now_subband];
      if (flip_now)
        flip_pending[flip_now_subband] <= 1'b0;
      if (flip_valid)
        flip_pending[flip_subband] <= 1'b1;
      sts_commit <= flip_now;
      sts_commit_subband <= flip_now_subband;
    end
  end

  // Copy state updates
  wire       state_clk;
  wire [4:0] set_y_index = {~pointer[set_y_subband], set_y_subband};
  integer    c;

  giu_icg u_state_icg (
    .clk     (clk),
    .en      (set_y_valid | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (state_clk)
  );

  always @(posedge state_clk) begin
    if (!core_rst_n) begin
      for (c = 0; c < 32; c = c + 1) begin
        copy_mask[c] <= 16'd0;
        copy_exp[c] <= 8'd0;
        copy_lmax[c] <= 4'd0;
      end
    end else begin
      copy_mask[set_y_index] <= set_y_mask;
      copy_exp[set_y_index] <= set_y_exp;
      copy_lmax[set_y_index] <= set_y_lmax;
    end
  end

  // Precoder acceptance
  // The copy is chosen here, with a flip of this cycle already counted, so that a
  // flip in the next cycle cannot move a request that was accepted before it.
  reg         ready_q;
  wire        pc_accept;
  wire        pc_copy;
  reg         pc_a_valid;
  reg  [3:0]  pc_a_subband;
  reg  [3:0]  pc_a_row;
  reg  [1:0]  pc_a_col;
  reg         pc_a_copy;

  assign pc_req_ready = ready_q & core_rst_n;
  assign pc_accept = pc_req_valid & pc_req_ready;
  assign pc_copy = pointer[pc_req_subband] ^ (flip_now && flip_now_subband == pc_req_subband);

  always @(posedge clk) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
      session_open <= 1'b0;
      session_subband <= 4'd0;
      pc_a_valid <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      if (pc_accept) begin
        session_open <= ~pc_req_last;
        session_subband <= pc_req_subband;
      end
      pc_a_valid <= pc_accept;
    end
  end

  always @(posedge clk) begin
    if (pc_accept) begin
      pc_a_subband <= pc_req_subband;
      pc_a_row <= pc_req_row;
      pc_a_col <= pc_req_col;
      pc_a_copy <= pc_copy;
    end
  end

  // Entries whose row or column user is outside the mask read as zero
  function [3:0] entry_enables;
    input [15:0] mask;
    input [3:0]  row;
    input [1:0]  col;
    begin
      entry_enables = mask[row] ? mask[col*4 +: 4] : 4'd0;
    end
  endfunction

  // Precoder macro access
  wire [2:0] pc_macro = {pc_a_copy, pc_a_subband[1:0]};
  wire [7:0] pc_address = {pc_a_subband[3:2], pc_a_row, pc_a_col};
  wire [4:0] pc_state_index = {pc_a_copy, pc_a_subband};
  reg        pc_b_valid;
  reg  [2:0] pc_b_macro;
  reg  [3:0] pc_b_enables;
  reg  [7:0] pc_b_exp;

  always @(posedge clk) begin
    if (!core_rst_n)
      pc_b_valid <= 1'b0;
    else
      pc_b_valid <= pc_a_valid;
  end

  always @(posedge clk) begin
    if (pc_a_valid) begin
      pc_b_macro <= pc_macro;
      pc_b_enables <= entry_enables(copy_mask[pc_state_index], pc_a_row, pc_a_col);
      pc_b_exp <= copy_exp[pc_state_index];
    end
  end

  // Updater reads
  wire [4:0] upd_state_index = {pointer[upd_rd_subband] ^ upd_rd_copy, upd_rd_subband};
  wire [2:0] upd_macro = {upd_state_index[4], upd_rd_subband[1:0]};
  wire [7:0] upd_address = {upd_rd_subband[3:2], upd_rd_row, upd_rd_col};
  wire       upd_read;
  reg  [2:0] upd_b_macro;
  reg  [3:0] upd_b_enables;

  assign upd_rd_grant = ~(pc_a_valid && pc_macro == upd_macro);
  assign upd_read = upd_rd_valid & upd_rd_grant;

  always @(posedge clk) begin
    if (upd_read) begin
      upd_b_macro <= upd_macro;
      upd_b_enables <= entry_enables(copy_mask[upd_state_index], upd_rd_row, upd_rd_col);
    end
  end

  // Write queue
  reg  [137:0] queue [0:7];
  reg  [7:0]   queue_valid;
  reg  [2:0]   queue_head;
  reg  [2:0]   queue_tail;
  reg  [3:0]   queue_count;
  wire         queue_clk;
  wire [137:0] head;
  wire [2:0]   head_macro;
  wire [7:0]   head_address;
  wire         drain;
  reg  [7:0]   valid_next;
  reg  [3:0]   slot_subband;
  reg  [15:0]  pending_next;
  integer      q;

  assign head = queue[queue_head];
  assign head_macro = {~pointer[head[137:134]], head[135:134]};
  assign head_address = {head[137:136], head[133:128]};
  assign drain = queue_valid[queue_head]
               && !(pc_a_valid && pc_macro == head_macro)
               && !(upd_read && upd_macro == head_macro);

  giu_icg u_queue_icg (
    .clk     (clk),
    .en      (upd_wr_valid),
    .test_en (scan_en),
    .gclk    (queue_clk)
  );

  always @(posedge queue_clk) begin
    queue[queue_tail] <= {upd_wr_subband, upd_wr_row, upd_wr_col, upd_wr_data};
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      queue_valid <= 8'd0;
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_valid <= valid_next;
      if (upd_wr_valid)
        queue_tail <= queue_tail + 3'd1;
      if (drain)
        queue_head <= queue_head + 3'd1;
      queue_count <= queue_count + {3'd0, upd_wr_valid} - {3'd0, drain};
    end
  end

  assign wq_count = queue_count;

  // Subbands with a queued write, registered for the flip decision

  always @(*) begin
    valid_next = queue_valid;
    if (drain)
      valid_next[queue_head] = 1'b0;
    if (upd_wr_valid)
      valid_next[queue_tail] = 1'b1;
    pending_next = 16'd0;
    for (q = 0; q < 8; q = q + 1) begin
      slot_subband = (upd_wr_valid && queue_tail == q[2:0]) ? upd_wr_subband : queue[q][137:134];
      if (valid_next[q])
        pending_next[slot_subband] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!core_rst_n)
      wr_pending <= 16'd0;
    else
      wr_pending <= pending_next;
  end

  // Macros
  wire [1023:0] macro_rdata;
  genvar m;

  generate
    for (m = 0; m < 8; m = m + 1) begin : gen_macro
      wire       pc_hit = pc_a_valid && pc_macro == m;
      wire       upd_hit = upd_read && upd_macro == m;
      wire       write_hit = drain && head_macro == m;
      wire [7:0] address = pc_hit ? pc_address : (upd_hit ? upd_address : head_address);

      giu_sram_sp u_sram (
        .clk   (clk),
        .en    (pc_hit | upd_hit | write_hit),
        .we    (write_hit),
        .addr  (address),
        .wdata (head[127:0]),
        .rdata (macro_rdata[m*128 +: 128])
      );
    end
  endgenerate

  // Read muxes and masking
  function [127:0] masked;
    input [127:0] word;
    input [3:0]   enables;
    begin
      masked = word & {{32{enables[3]}}, {32{enables[2]}}, {32{enables[1]}}, {32{enables[0]}}};
    end
  endfunction

  assign upd_rd_data = masked(macro_rdata[upd_b_macro*128 +: 128], upd_b_enables);

  wire response_clk;

  giu_icg u_response_icg (
    .clk     (clk),
    .en      (pc_b_valid),
    .test_en (scan_en),
    .gclk    (response_clk)
  );

  always @(posedge response_clk) begin
    pc_rsp_data <= masked(macro_rdata[pc_b_macro*128 +: 128], pc_b_enables);
    pc_rsp_exp <= pc_b_exp;
  end

  always @(posedge clk) begin
    if (!core_rst_n)
      pc_rsp_valid <= 1'b0;
    else
      pc_rsp_valid <= pc_b_valid;
  end

endmodule
