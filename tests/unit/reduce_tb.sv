// Reduce unit test: inverse words and copy LMAX, with a core reset in the middle of a job
`timescale 1ns/1ps

module reduce_tb;

  localparam LANES = 4;

  logic                 clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  wire  [LANES*80-1:0]  lane_acc;
  logic                 tag_valid = 1'b0;
  logic                 tag_slot = 1'b0;
  logic [1:0]           tag_kind = '0;
  logic [2:0]           tag_dest = '0;
  logic [3:0]           tag_index = '0;
  logic                 tag_buf = 1'b0;
  logic                 tag_zero_j = 1'b0;
  logic [3:0]           tag_subband = '0;
  logic [3:0]           tag_row = '0;
  logic [1:0]           tag_col = '0;
  logic                 tag_half = 1'b0;
  logic                 tag_three = 1'b0;
  logic                 tag_last = 1'b0;
  logic [LANES-1:0]     tag_live = '0;
  wire                  res_valid;
  wire                  res_slot;
  wire  [1:0]           res_kind;
  wire  [2:0]           res_dest;
  wire  [3:0]           res_index;
  wire                  res_buf;
  wire                  res_zero_j;
  wire  [79:0]          res_dot;
  wire  [LANES*80-1:0]  res_lane;
  wire                  wr_valid;
  wire  [3:0]           wr_subband;
  wire  [3:0]           wr_row;
  wire  [1:0]           wr_col;
  wire  [127:0]         wr_data;
  wire                  lmax_done;
  wire  [3:0]           lmax_value;
  wire                  pivot_acc;
  wire                  pivot_valid;
  wire  [23:0]          pivot_mant;
  wire  [9:0]           pivot_exp;
  wire                  pivot_drop;
  wire                  pivot_raised;

  giu_reduce #(.LANES(LANES)) dut (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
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
    .wr_valid     (wr_valid),
    .wr_subband   (wr_subband),
    .wr_row       (wr_row),
    .wr_col       (wr_col),
    .wr_data      (wr_data),
    .lmax_done    (lmax_done),
    .lmax_value   (lmax_value),
    .piv_draw     (40'd0),
    .piv_scale_d  (10'd0),
    .piv_exp_g    (10'd0),
    .piv_exp_b    (10'd0),
    .piv_lambda   (16'd0),
    .piv_floor    (16'd0),
    .piv_rebuild  (1'b0),
    .pivot_acc    (pivot_acc),
    .pivot_valid  (pivot_valid),
    .pivot_mant   (pivot_mant),
    .pivot_exp    (pivot_exp),
    .pivot_drop   (pivot_drop),
    .pivot_raised (pivot_raised)
  );

  always #1 clk = ~clk;

  localparam [1:0] KIND_DOT    = 2'd1;
  localparam [1:0] KIND_UPDATE = 2'd3;
  localparam [2:0] DEST_NONE   = 3'd0;
  localparam [2:0] DEST_GRAW   = 3'd2;

  // Lane accumulators
  // The lanes hold a beat's sums six cycles after its tag reaches the unit, so the testbench
  // delays the sums it picks with the tag by the same six cycles.
  localparam ACC_DELAY = 6;

  logic [LANES*80-1:0] acc_next = '0;
  logic [LANES*80-1:0] acc_line [ACC_DELAY];

  always @(posedge clk) begin
    acc_line[0] <= acc_next;
    for (int i = 1; i < ACC_DELAY; i++)
      acc_line[i] <= acc_line[i-1];
  end

  // The unit's registers sit behind clock gates, whose clock edge comes a delta after clk's in
  // simulation, so every input changes on the falling edge.
  logic [LANES*80-1:0] acc_out = '0;

  always @(negedge clk)
    acc_out <= acc_line[ACC_DELAY-1];

  assign lane_acc = acc_out;

  // Update rules
  function automatic int bitlen(input int value);
    int m;
    int length;
    m = (value < 0) ? ~value : value;
    length = 0;
    while (m != 0) begin
      length++;
      m = m >> 1;
    end
    return length;
  endfunction

  function automatic int mantissa(input longint acc, input int terms);
    int     k;
    longint value;
    k = 15 + terms;
    value = (acc + (longint'(1) << (k - 1))) >>> k;
    if (value > 32767)
      value = 32767;
    if (value < -32767)
      value = -32767;
    return int'(value);
  endfunction

  // Uniform in -2^bits to 2^bits - 1
  function automatic longint random_signed(input int bits);
    longint value;
    value = {$urandom, $urandom};
    return value >>> (63 - bits);
  endfunction

  // Scoreboard
  typedef struct {
    logic [127:0] data;
    logic [3:0]   subband;
    logic [3:0]   row;
    logic [1:0]   col;
    int           length;
  } word_t;

  typedef struct {
    int    lmax;
    string job;
  } copy_t;

  word_t words [$];
  copy_t copies [$];
  string job_name = "";
  int    job_lmax = 0;
  int    written = 0;
  int    written_lmax = 0;
  int    words_checked = 0;
  int    copies_checked = 0;
  int    errors = 0;

  // Checker
  // Outputs loaded at an edge in reset must be idle.
  logic checking = 1'b0;
  logic reset_before = 1'b1;

  always @(posedge clk) begin
    if (checking && reset_before) begin
      if (wr_valid || lmax_done || res_valid) begin
        $display("FAIL output valid during the core reset (wr_valid %0d lmax_done %0d res_valid %0d)",
                 wr_valid, lmax_done, res_valid);
        errors++;
      end
    end else if (checking) begin
      if (wr_valid) begin
        if (words.size() == 0) begin
          $display("FAIL unexpected write of row %0d column group %0d", wr_row, wr_col);
          errors++;
        end else begin
          word_t want;
          want = words.pop_front();
          words_checked++;
          written++;
          if (want.length > written_lmax)
            written_lmax = want.length;
          if (wr_data !== want.data || wr_subband !== want.subband || wr_row !== want.row || wr_col !== want.col) begin
            $display("FAIL write %0d of %s: got %h at %0d/%0d/%0d, want %h at %0d/%0d/%0d", written, job_name,
                     wr_data, wr_subband, wr_row, wr_col, want.data, want.subband, want.row, want.col);
            errors++;
          end
        end
      end
      if (lmax_done) begin
        if (copies.size() == 0) begin
          $display("FAIL unexpected lmax_done, lmax_value %0d", lmax_value);
          errors++;
        end else begin
          copy_t want;
          want = copies.pop_front();
          copies_checked++;
          if (lmax_value !== 4'(want.lmax)) begin
            $display("FAIL lmax_value %0d, want %0d (%s)", lmax_value, want.lmax, want.job);
            errors++;
          end else begin
            $display("lmax_value %0d (%s)", lmax_value, want.job);
          end
        end
      end
      if (pivot_valid || pivot_drop || pivot_raised) begin
        $display("FAIL pivot output without a pivot");
        errors++;
      end
    end
    reset_before = !core_rst_n;
  end

  // Beats
  task automatic start_job(input string name);
    job_name = name;
    job_lmax = 0;
    written = 0;
    written_lmax = 0;
  endtask

  // One update word, every entry live as in a full column group
  task automatic write_word(input int bits, input logic three, input logic last);
    logic [LANES*80-1:0] acc;
    word_t               word;
    int                  terms;
    terms = three ? 3 : 2;
    word.data = '0;
    word.length = 0;
    word.subband = 4'($urandom);
    word.row = 4'($urandom);
    word.col = 2'($urandom);
    for (int k = 0; k < LANES; k++) begin
      longint re;
      longint im;
      int     m_re;
      int     m_im;
      re = random_signed(bits + 15 + terms);
      im = random_signed(bits + 15 + terms);
      acc[k*80 +: 80] = {re[39:0], im[39:0]};
      m_re = mantissa(re, terms);
      m_im = mantissa(im, terms);
      word.data[k*32 +: 32] = {m_re[15:0], m_im[15:0]};
      if (bitlen(m_re) > word.length)
        word.length = bitlen(m_re);
      if (bitlen(m_im) > word.length)
        word.length = bitlen(m_im);
    end
    words.push_back(word);
    if (word.length > job_lmax)
      job_lmax = word.length;
    if (last)
      copies.push_back('{job_lmax, job_name});

    tag_valid   <= 1'b1;
    tag_slot    <= 1'b1;
    tag_kind    <= KIND_UPDATE;
    tag_dest    <= DEST_NONE;
    tag_index   <= 4'($urandom);
    tag_buf     <= 1'($urandom);
    tag_zero_j  <= 1'b0;
    tag_subband <= word.subband;
    tag_row     <= word.row;
    tag_col     <= word.col;
    tag_half    <= 1'b0;
    tag_three   <= three;
    tag_last    <= last;
    tag_live    <= '1;
    acc_next    <= acc;
    @(negedge clk);
  endtask

  // A cycle with no update result: a Gram slot dot product, or no tag at all but for
  // left-over fields (an earlier term of an update entry). Both carry large sums.
  task automatic other_beat();
    logic [LANES*80-1:0] acc;
    for (int k = 0; k < LANES * 80; k += 32)
      acc[k +: 32] = $urandom;
    if ($urandom_range(0, 2) == 0) begin
      tag_valid <= 1'b1;
      tag_slot  <= 1'b0;
      tag_kind  <= KIND_DOT;
      tag_dest  <= DEST_GRAW;
      tag_three <= 1'b0;
      tag_last  <= 1'b0;
      tag_live  <= '0;
    end else begin
      tag_valid <= 1'b0;
      tag_slot  <= 1'b1;
      tag_kind  <= KIND_UPDATE;
      tag_dest  <= DEST_NONE;
      tag_three <= 1'($urandom);
      tag_last  <= 1'($urandom);
      tag_live  <= '1;
    end
    tag_row  <= 4'($urandom);
    tag_col  <= 2'($urandom);
    acc_next <= acc;
    @(negedge clk);
  endtask

  task automatic gap(input int most);
    repeat ($urandom_range(0, most))
      other_beat();
  endtask

  task automatic drain();
    repeat (12)
      other_beat();
    tag_valid <= 1'b0;
  endtask

  // Core reset over the given number of edges, asserted just after an edge.
  // Words still in the lanes and the tag delay are lost.
  task automatic core_reset(input int cycles);
    core_rst_n <= 1'b0;
    tag_valid  <= 1'b0;
    repeat (cycles)
      @(negedge clk);
    words.delete();
    job_lmax = 0;
    core_rst_n <= 1'b1;
  endtask

  int held;
  int lost;

  initial begin
    repeat (8)
      @(negedge clk);
    checking = 1'b1;
    core_rst_n <= 1'b1;
    repeat (2)
      other_beat();

    // Normal operation: a join of 24 words and a report of 16, back to back
    start_job("join without a reset");
    for (int w = 0; w < 24; w++) begin
      write_word($urandom_range(3, 12), 1'b0, w == 23);
      gap(2);
    end
    start_job("report without a reset");
    for (int w = 0; w < 16; w++) begin
      write_word($urandom_range(2, 7), 1'b1, w == 15);
      gap(1);
    end
    drain();

    // Report with large words first, cut by a core reset of the minimum length once they are
    // written and more are in flight
    start_job("report cut by the core reset");
    for (int w = 0; w < 32 && written < 6; w++)
      write_word((w < 4) ? 14 : 10, 1'b1, 1'b0);
    held = written_lmax;
    lost = words.size();
    $display("core reset after %0d words, largest bit length written %0d, %0d words in flight", written, held, lost);
    if (held < 13 || lost == 0) begin
      $display("FAIL the reset did not fall between large written words and words in flight");
      errors++;
    end
    core_reset(4);

    // Join of small words, its first beat in the first cycle after the reset
    start_job("job after the core reset");
    for (int w = 0; w < 12; w++) begin
      write_word(2, 1'b0, w == 11);
      if (w > 0)
        gap(2);
    end
    if (job_lmax >= held) begin
      $display("FAIL bit length %0d after the reset does not lie below %0d", job_lmax, held);
      errors++;
    end
    drain();

    // The same between two words: the written words have left the delay line, so wr_valid is low
    // at every edge of the reset and only the reset opens the copy LMAX gate
    start_job("report cut between words");
    for (int w = 0; w < 6; w++)
      write_word((w < 4) ? 14 : 10, 1'b1, 1'b0);
    drain();
    held = written_lmax;
    if (held < 13 || words.size() != 0) begin
      $display("FAIL the reset between words did not follow large written words with none in flight");
      errors++;
    end
    core_reset(4);

    start_job("job after the reset between words");
    for (int w = 0; w < 12; w++) begin
      write_word(2, 1'b0, w == 11);
      if (w > 0)
        gap(2);
    end
    drain();

    if (words.size() != 0 || copies.size() != 0) begin
      $display("FAIL %0d writes and %0d lmax_done missing", words.size(), copies.size());
      errors++;
    end
    if (errors == 0 && copies_checked == 4)
      $display("PASS reduce_tb (%0d writes, %0d copies)", words_checked, copies_checked);
    else
      $display("FAIL reduce_tb (%0d errors, %0d writes, %0d copies)", errors, words_checked, copies_checked);
    $finish;
  end

endmodule
