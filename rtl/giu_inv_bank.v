// Inverse memory: eight macros holding two copies of every subband's inverse.
// Per subband we keep the active-copy pointer and, per copy, the user mask, exponent
// and LMAX. The precoder always wins a macro: its request samples the copy at
// acceptance and is answered exactly three cycles later, masked by that copy's users.
// Updater reads take free macros. Updater writes wait in an eight-entry queue whose last slot
// is a register beside each macro pair, and a flip waits until its subband has no write in the
// queue and no open precoder session.
module giu_inv_bank (
  input              clk,
  input              core_rst_n,
  input              ready_rst_n,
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

  // Pointers and pending flips change only on flip_valid or on a flip, which needs a pending bit.
  // sts_commit in the enable lets the commit outputs fall in the cycle after a flip.
  wire flip_clk;

  giu_icg u_flip_icg (
    .clk     (clk),
    .en      ((flip_pending != 16'd0) | flip_valid | sts_commit | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (flip_clk)
  );

  always @(posedge flip_clk) begin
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

  // The port AND takes its own copy of the reset and drives nothing else, because core_rst_n
  // arrives late through its buffer tree. Acceptance uses core_rst_n and gives the same value,
  // since the two copies differ only in a cycle when ready_q is still low.
  assign pc_req_ready = ready_q & ready_rst_n;
  assign pc_accept = pc_req_valid & ready_q & core_rst_n;
  assign pc_copy = pointer[pc_req_subband] ^ (flip_now && flip_now_subband == pc_req_subband);

  always @(posedge clk) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
      pc_a_valid <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      pc_a_valid <= pc_accept;
    end
  end

  // This enable starts at the pc_req_valid input, because ready_q is high in every cycle
  // outside reset and gives no earlier qualifier.
  wire accept_clk;

  giu_icg u_accept_icg (
    .clk     (clk),
    .en      (pc_accept | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (accept_clk)
  );

  always @(posedge accept_clk) begin
    if (!core_rst_n) begin
      session_open <= 1'b0;
      session_subband <= 4'd0;
    end else if (pc_accept) begin
      session_open <= ~pc_req_last;
      session_subband <= pc_req_subband;
    end
  end

  always @(posedge accept_clk) begin
    if (pc_accept) begin
      pc_a_subband <= pc_req_subband;
      pc_a_row <= pc_req_row;
      pc_a_col <= pc_req_col;
      pc_a_copy <= pc_copy;
    end
  end

  // Entries whose row or column user is outside the mask read as zero
  function automatic [3:0] entry_enables;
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

  wire lookup_clk;

  giu_icg u_lookup_icg (
    .clk     (clk),
    .en      (pc_a_valid),
    .test_en (scan_en),
    .gclk    (lookup_clk)
  );

  always @(posedge lookup_clk) begin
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
  // Seven slots, a head register and one stage per macro pair hold at most the eight writes of
  // the sequencer's credit. The head register feeds the long bus along the row, so the bus starts
  // at a flop, and each pair's stage drives only its own two macros.
  reg  [137:0] queue [0:6];
  reg  [6:0]   queue_valid;
  reg  [2:0]   queue_read;
  reg  [2:0]   queue_write;
  reg  [3:0]   queue_count;
  wire         queue_clk;
  wire         queue_empty = (queue_valid == 7'd0);
  wire         queue_push;
  wire         queue_pop;
  reg  [6:0]   valid_next;

  function automatic [2:0] next_slot;
    input [2:0] slot;
    begin
      next_slot = (slot == 3'd6) ? 3'd0 : slot + 3'd1;
    end
  endfunction

  // Head register
  reg          head_valid;
  reg  [137:0] head_q;
  wire         head_clk;
  wire         head_load;
  wire [137:0] head_next;
  wire [3:0]   head_subband = head_q[137:134];
  wire [1:0]   head_pair = {~pointer[head_subband], head_subband[1]};
  wire         head_move;

  // Pair stages, the last slot before the macros
  reg  [3:0]   pair_valid_q;
  wire [511:0] pair_wdata;
  wire [31:0]  pair_address;
  wire [3:0]   pair_side;
  wire [7:0]   macro_write;
  wire [3:0]   pair_write;
  wire [3:0]   pair_load;
  wire [3:0]   pair_valid_next;
  reg  [2:0]   writes_now;
  reg  [3:0]   slot_subband;
  reg  [15:0]  pending_next;
  integer      q;

  assign head_move = head_valid & (~pair_valid_q[head_pair] | pair_write[head_pair]);
  assign head_load = (~head_valid | head_move) & (~queue_empty | upd_wr_valid);
  assign queue_pop = head_load & ~queue_empty;
  assign queue_push = upd_wr_valid & ~(head_load & queue_empty);
  assign head_next = queue_empty ? {upd_wr_subband, upd_wr_row, upd_wr_col, upd_wr_data} : queue[queue_read];

  giu_icg u_queue_icg (
    .clk     (clk),
    .en      (queue_push),
    .test_en (scan_en),
    .gclk    (queue_clk)
  );

  always @(posedge queue_clk) begin
    queue[queue_write] <= {upd_wr_subband, upd_wr_row, upd_wr_col, upd_wr_data};
  end

  giu_icg u_head_icg (
    .clk     (clk),
    .en      (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always @(posedge head_clk) begin
    head_q <= head_next;
  end

  always @(*) begin
    valid_next = queue_valid;
    if (queue_pop)
      valid_next[queue_read] = 1'b0;
    if (queue_push)
      valid_next[queue_write] = 1'b1;
  end

  always @(*) begin
    writes_now = 3'd0;
    for (q = 0; q < 4; q = q + 1)
      writes_now = writes_now + {2'd0, pair_write[q]};
  end

  // Queue control and pending subbands
  // Nothing moves while the queue, the head and the pair stages are empty and no write arrives,
  // and wr_pending has then already taken its empty value.
  wire queue_state_clk;

  giu_icg u_queue_state_icg (
    .clk     (clk),
    .en      (upd_wr_valid | head_valid | (pair_valid_q != 4'd0) | (queue_valid != 7'd0) | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (queue_state_clk)
  );

  always @(posedge queue_state_clk) begin
    if (!core_rst_n) begin
      queue_valid <= 7'd0;
      queue_read <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 4'd0;
      head_valid <= 1'b0;
      pair_valid_q <= 4'd0;
    end else begin
      queue_valid <= valid_next;
      if (queue_push)
        queue_write <= next_slot(queue_write);
      if (queue_pop)
        queue_read <= next_slot(queue_read);
      queue_count <= queue_count + {3'd0, upd_wr_valid} - {1'd0, writes_now};
      head_valid <= head_load | (head_valid & ~head_move);
      pair_valid_q <= pair_valid_next;
    end
  end

  assign wq_count = queue_count;

  genvar p;

  generate
    for (p = 0; p < 4; p = p + 1) begin : gen_pair
      wire        pair_clk;
      reg  [127:0] pair_wd_q;
      reg  [7:0]   pair_addr_q;
      reg          pair_side_q;

      assign pair_load[p] = head_move && head_pair == p;
      assign pair_write[p] = macro_write[2*p] | macro_write[2*p + 1];
      assign pair_valid_next[p] = pair_load[p] | (pair_valid_q[p] & ~pair_write[p]);

      giu_icg u_pair_icg (
        .clk     (clk),
        .en      (pair_load[p]),
        .test_en (scan_en),
        .gclk    (pair_clk)
      );

      always @(posedge pair_clk) begin
        pair_wd_q <= head_q[127:0];
        pair_addr_q <= {head_q[137:136], head_q[133:128]};
        pair_side_q <= head_q[134];
      end

      assign pair_wdata[p*128 +: 128] = pair_wd_q;
      assign pair_address[p*8 +: 8] = pair_addr_q;
      assign pair_side[p] = pair_side_q;
    end
  endgenerate

  // Subbands with a write in the queue, the head or a stage, registered for the flip decision
  always @(*) begin
    pending_next = 16'd0;
    for (q = 0; q < 7; q = q + 1) begin
      slot_subband = (queue_push && queue_write == q[2:0]) ? upd_wr_subband : queue[q][137:134];
      if (valid_next[q])
        pending_next[slot_subband] = 1'b1;
    end
    slot_subband = head_load ? head_next[137:134] : head_subband;
    if (head_load | (head_valid & ~head_move))
      pending_next[slot_subband] = 1'b1;
    for (q = 0; q < 4; q = q + 1) begin
      slot_subband = pair_load[q] ? head_subband : {pair_address[q*8 + 6 +: 2], q[0], pair_side[q]};
      if (pair_valid_next[q])
        pending_next[slot_subband] = 1'b1;
    end
  end

  always @(posedge queue_state_clk) begin
    if (!core_rst_n)
      wr_pending <= 16'd0;
    else
      wr_pending <= pending_next;
  end

  // Macros
  // Macro 2p + side belongs to pair p, so pair {copy, subband[1]} holds subband[0] in its side bit.
  wire [1023:0] macro_rdata;
  genvar m;

  generate
    for (m = 0; m < 8; m = m + 1) begin : gen_macro
      wire       pc_hit = pc_a_valid && pc_macro == m;
      wire       upd_hit = upd_read && upd_macro == m;
      wire       side_hit = (m % 2 == 1) ? pair_side[m / 2] : ~pair_side[m / 2];
      wire       write_hit = pair_valid_q[m / 2] && side_hit && !pc_hit && !upd_hit;
      wire [7:0] address = pc_hit ? pc_address : (upd_hit ? upd_address : pair_address[(m / 2)*8 +: 8]);

      assign macro_write[m] = write_hit;

      giu_sram_sp u_sram (
        .clk   (clk),
        .en    (pc_hit | upd_hit | write_hit),
        .we    (write_hit),
        .addr  (address),
        .wdata (pair_wdata[(m / 2)*128 +: 128]),
        .rdata (macro_rdata[m*128 +: 128])
      );
    end
  endgenerate

  // Read muxes and masking
  function automatic [127:0] masked;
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
