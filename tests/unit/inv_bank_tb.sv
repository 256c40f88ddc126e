// Unit test of the inverse bank: precoder latency and masking, arbitration, write queue and flips
module inv_bank_tb;

  reg          clk = 1'b0;
  reg          core_rst_n = 1'b0;

  reg          pc_req_valid = 1'b0;
  reg  [3:0]   pc_req_subband = 4'd0;
  reg  [3:0]   pc_req_row = 4'd0;
  reg  [1:0]   pc_req_col = 2'd0;
  reg          pc_req_last = 1'b0;
  wire         pc_req_ready;
  wire         pc_rsp_valid;
  wire [127:0] pc_rsp_data;
  wire [7:0]   pc_rsp_exp;

  reg          upd_rd_valid = 1'b0;
  reg  [3:0]   upd_rd_subband = 4'd0;
  reg          upd_rd_copy = 1'b0;
  reg  [3:0]   upd_rd_row = 4'd0;
  reg  [1:0]   upd_rd_col = 2'd0;
  wire         upd_rd_grant;
  wire [127:0] upd_rd_data;

  reg          upd_wr_valid = 1'b0;
  reg  [3:0]   upd_wr_subband = 4'd0;
  reg  [3:0]   upd_wr_row = 4'd0;
  reg  [1:0]   upd_wr_col = 2'd0;
  reg  [127:0] upd_wr_data = 128'd0;
  wire [3:0]   wq_count;
  wire [15:0]  wr_pending;

  reg          set_y_valid = 1'b0;
  reg  [3:0]   set_y_subband = 4'd0;
  reg  [15:0]  set_y_mask = 16'd0;
  reg  [7:0]   set_y_exp = 8'd0;
  reg  [3:0]   set_y_lmax = 4'd0;
  reg          flip_valid = 1'b0;
  reg  [3:0]   flip_subband = 4'd0;
  wire [15:0]  flip_pending;
  reg  [3:0]   st_subband = 4'd0;
  wire         st_ptr;
  wire [15:0]  st_mask_x;
  wire [7:0]   st_exp_x;
  wire [3:0]   st_lmax_x;
  wire         sts_commit;
  wire [3:0]   sts_commit_subband;

  giu_inv_bank dut (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .ready_rst_n        (core_rst_n),
    .scan_en            (1'b0),
    .pc_req_valid       (pc_req_valid),
    .pc_req_subband     (pc_req_subband),
    .pc_req_row         (pc_req_row),
    .pc_req_col         (pc_req_col),
    .pc_req_last        (pc_req_last),
    .pc_req_ready       (pc_req_ready),
    .pc_rsp_valid       (pc_rsp_valid),
    .pc_rsp_data        (pc_rsp_data),
    .pc_rsp_exp         (pc_rsp_exp),
    .upd_rd_valid       (upd_rd_valid),
    .upd_rd_subband     (upd_rd_subband),
    .upd_rd_copy        (upd_rd_copy),
    .upd_rd_row         (upd_rd_row),
    .upd_rd_col         (upd_rd_col),
    .upd_rd_grant       (upd_rd_grant),
    .upd_rd_data        (upd_rd_data),
    .upd_wr_valid       (upd_wr_valid),
    .upd_wr_subband     (upd_wr_subband),
    .upd_wr_row         (upd_wr_row),
    .upd_wr_col         (upd_wr_col),
    .upd_wr_data        (upd_wr_data),
    .wq_count           (wq_count),
    .wr_pending         (wr_pending),
    .set_y_valid        (set_y_valid),
    .set_y_subband      (set_y_subband),
    .set_y_mask         (set_y_mask),
    .set_y_exp          (set_y_exp),
    .set_y_lmax         (set_y_lmax),
    .flip_valid         (flip_valid),
    .flip_subband       (flip_subband),
    .flip_pending       (flip_pending),
    .st_subband         (st_subband),
    .st_ptr             (st_ptr),
    .st_mask_x          (st_mask_x),
    .st_exp_x           (st_exp_x),
    .st_lmax_x          (st_lmax_x),
    .sts_commit         (sts_commit),
    .sts_commit_subband (sts_commit_subband)
  );

  always #5 clk = ~clk;

  integer errors = 0;
  integer cycle = 0;

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors < 30)
      $display("FAIL at cycle %0d: %s", cycle, what);
  endtask

  // Reference state
  reg [127:0] memory [0:2047];
  reg [15:0]  mask [0:31];
  reg [7:0]   exponent [0:31];
  reg [15:0]  flip_wait;
  integer     flips [0:15][$];
  integer     commits = 0;
  integer     flips_requested = 0;

  function automatic integer pointer_at(input integer s, input integer at);
    integer n;
    pointer_at = 0;
    for (n = 0; n < flips[s].size(); n = n + 1)
      if (flips[s][n] <= at)
        pointer_at = pointer_at ^ 1;
  endfunction

  function automatic [127:0] masked_word(input [127:0] word, input [15:0] users, input [3:0] row, input [1:0] col);
    integer k;
    masked_word = 128'd0;
    for (k = 0; k < 4; k = k + 1)
      if (users[row] && users[col*4 + k])
        masked_word[k*32 +: 32] = word[k*32 +: 32];
  endfunction

  function automatic integer address_of(input integer copy, input integer s, input integer row, input integer col);
    address_of = (copy*4 + s % 4) * 256 + (s / 4) * 64 + row * 4 + col;
  endfunction

  task automatic clear_reference;
    integer n;
    for (n = 0; n < 32; n = n + 1) begin
      mask[n] = 16'd0;
      exponent[n] = 8'd0;
    end
    for (n = 0; n < 16; n = n + 1)
      flips[n].delete();
    flip_wait = 16'd0;
  endtask

  // Writes that reach the macros, from their enable pins
  wire [7:0]  macro_write;
  wire [63:0] macro_address;
  genvar      m;

  generate
    for (m = 0; m < 8; m = m + 1) begin : gen_probe
      assign macro_write[m] = dut.gen_macro[m].u_sram.en & dut.gen_macro[m].u_sram.we;
      assign macro_address[m*8 +: 8] = dut.gen_macro[m].u_sram.addr;
    end
  endgenerate

  // Credit and pending writes: every write counts from the cycle after it is presented
  // until the cycle after it reaches its macro, whether it waits in the queue or a pair stage
  integer outstanding = 0;
  integer outstanding_of [0:15];
  reg [15:0] pending_expected;

  always @(posedge clk) begin : credit_monitor
    integer k;
    if (!core_rst_n) begin
      outstanding = 0;
      for (k = 0; k < 16; k = k + 1)
        outstanding_of[k] = 0;
    end else begin
      pending_expected = 16'd0;
      for (k = 0; k < 16; k = k + 1)
        pending_expected[k] = (outstanding_of[k] != 0);
      if (wq_count !== outstanding[3:0])
        fail($sformatf("wq_count %0d with %0d writes outstanding", wq_count, outstanding));
      if (wr_pending !== pending_expected)
        fail($sformatf("wr_pending %h, expected %h", wr_pending, pending_expected));
      if (upd_wr_valid) begin
        outstanding = outstanding + 1;
        outstanding_of[upd_wr_subband] = outstanding_of[upd_wr_subband] + 1;
      end
      for (k = 0; k < 8; k = k + 1) begin
        if (macro_write[k]) begin
          outstanding = outstanding - 1;
          outstanding_of[{macro_address[k*8 + 6 +: 2], k[1:0]}] = outstanding_of[{macro_address[k*8 + 6 +: 2], k[1:0]}] - 1;
        end
      end
    end
  end

  // Sessions as seen by the design: state during the current and the previous cycle
  reg        session_open = 1'b0;
  reg [3:0]  session_subband = 4'd0;
  reg        session_open_before = 1'b0;
  reg [3:0]  session_subband_before = 4'd0;

  // Accepted requests waiting for their response
  integer    request_cycle [$];
  reg [9:0]  request_fields [$];
  reg        stage_a_valid = 1'b0;
  reg [3:0]  stage_a_subband;
  integer    stage_a_cycle;

  // Updater read waiting for its data
  reg        read_pending = 1'b0;
  reg [127:0] read_expected;

  // Monitor
  always @(posedge clk) begin : monitor
    integer t;
    integer p;
    reg [9:0] fields;
    reg [127:0] expected;
    reg [2:0] pc_macro;
    reg [2:0] upd_macro;
    integer s;

    cycle <= cycle + 1;

    if (!core_rst_n) begin
      request_cycle.delete();
      request_fields.delete();
      stage_a_valid = 1'b0;
      read_pending = 1'b0;
      session_open = 1'b0;
      session_open_before = 1'b0;
      if (pc_req_ready !== 1'b0)
        fail("pc_req_ready high in reset");
    end else begin
      // Flips, seen one cycle late
      if (sts_commit) begin
        s = sts_commit_subband;
        flips[s].push_back(cycle - 1);
        commits = commits + 1;
        if (!flip_wait[s])
          fail($sformatf("flip of subband %0d that was not requested", s));
        flip_wait[s] = 1'b0;
        if (session_open_before && session_subband_before == s)
          fail($sformatf("flip of subband %0d during an open session", s));
      end
      if (flip_valid)
        flip_wait[flip_subband] = 1'b1;

      // Responses
      if (pc_rsp_valid) begin
        if (request_cycle.size() == 0) begin
          fail("response without request");
        end else begin
          t = request_cycle.pop_front();
          fields = request_fields.pop_front();
          if (cycle - t != 3)
            fail($sformatf("response %0d cycles after acceptance", cycle - t));
          p = pointer_at(fields[9:6], t);
          expected = masked_word(memory[address_of(p, fields[9:6], fields[5:2], fields[1:0])],
                                 mask[p*16 + fields[9:6]], fields[5:2], fields[1:0]);
          if (pc_rsp_data !== expected)
            fail($sformatf("subband %0d row %0d col %0d: %h, expected %h", fields[9:6], fields[5:2], fields[1:0], pc_rsp_data, expected));
          if (pc_rsp_exp !== exponent[p*16 + fields[9:6]])
            fail("response exponent");
        end
      end

      // Updater read data
      if (read_pending && upd_rd_data !== read_expected)
        fail($sformatf("updater read %h, expected %h", upd_rd_data, read_expected));
      read_pending = 1'b0;

      // Grant against the precoder request of the previous cycle
      if (upd_rd_valid) begin
        p = pointer_at(upd_rd_subband, cycle - 1) ^ upd_rd_copy;
        upd_macro = p*4 + upd_rd_subband % 4;
        pc_macro = pointer_at(stage_a_subband, stage_a_cycle)*4 + stage_a_subband % 4;
        if (upd_rd_grant !== !(stage_a_valid && pc_macro == upd_macro))
          fail("updater grant");
        if (upd_rd_grant) begin
          read_pending = 1'b1;
          read_expected = masked_word(memory[address_of(p, upd_rd_subband, upd_rd_row, upd_rd_col)],
                                      mask[p*16 + upd_rd_subband], upd_rd_row, upd_rd_col);
        end
      end

      // Acceptance
      stage_a_valid = pc_req_valid && pc_req_ready;
      stage_a_subband = pc_req_subband;
      stage_a_cycle = cycle;
      session_open_before = session_open;
      session_subband_before = session_subband;
      if (pc_req_valid && pc_req_ready) begin
        request_cycle.push_back(cycle);
        request_fields.push_back({pc_req_subband, pc_req_row, pc_req_col});
        session_open = !pc_req_last;
        session_subband = pc_req_subband;
      end

      if (wq_count > 4'd8)
        fail("write queue overflow");
    end
  end

  // Precoder traffic
  integer pc_percent = 50;
  integer pc_subband_span = 16;
  integer session_left = 0;
  reg     pc_fixed = 1'b0;
  reg     pc_fixed_word = 1'b0;
  reg [3:0] pc_fixed_subband = 4'd0;

  always @(posedge clk) begin
    if (pc_fixed) begin
      pc_req_valid <= 1'b1;
      pc_req_subband <= pc_fixed_subband;
      pc_req_row <= pc_fixed_word ? 4'd3 : 4'($urandom);
      pc_req_col <= pc_fixed_word ? 2'd1 : 2'($urandom);
      pc_req_last <= 1'b1;
    end else if (($urandom % 100) < pc_percent) begin
      if (session_left == 0) begin
        session_left = 1 + $urandom % 6;
        pc_req_subband <= $urandom % pc_subband_span;
      end
      session_left = session_left - 1;
      pc_req_valid <= 1'b1;
      pc_req_row <= $urandom;
      pc_req_col <= $urandom;
      pc_req_last <= (session_left == 0);
    end else begin
      pc_req_valid <= 1'b0;
    end
  end

  // Updater passes: write a whole other copy, then set its state and flip
  task automatic run_pass(input integer s, input integer gap_percent);
    integer w;
    integer p;
    while (flip_wait[s] || flip_valid) @(posedge clk);
    #1;
    p = pointer_at(s, cycle);
    w = 0;
    while (w < 64) begin
      @(posedge clk);
      #1;
      if (wq_count < 8 && ($urandom % 100) >= gap_percent) begin
        upd_wr_valid = 1'b1;
        upd_wr_subband = s;
        upd_wr_row = w / 4;
        upd_wr_col = w % 4;
        upd_wr_data = {$urandom, $urandom, $urandom, $urandom};
        memory[address_of(1 - p, s, w / 4, w % 4)] = upd_wr_data;
        w = w + 1;
      end else begin
        upd_wr_valid = 1'b0;
      end
    end
    @(posedge clk);
    #1;
    upd_wr_valid = 1'b0;
    set_y_valid = 1'b1;
    set_y_subband = s;
    set_y_mask = $urandom;
    set_y_exp = $urandom;
    set_y_lmax = $urandom;
    flip_valid = 1'b1;
    flip_subband = s;
    flips_requested = flips_requested + 1;
    mask[(1 - p)*16 + s] = set_y_mask;
    exponent[(1 - p)*16 + s] = set_y_exp;
    @(posedge clk);
    #1;
    set_y_valid = 1'b0;
    flip_valid = 1'b0;
  endtask

  // Random updater reads of settled copies
  reg reads_enable = 1'b0;

  always @(posedge clk) begin : reads
    integer s;
    s = $urandom % 16;
    if (reads_enable && ($urandom % 100) < 40 && !flip_wait[s] && !flip_valid && !(set_y_valid && set_y_subband == s)) begin
      upd_rd_valid <= 1'b1;
      upd_rd_subband <= s;
      upd_rd_copy <= (wr_pending[s] || (upd_wr_valid && upd_wr_subband == s) || $urandom % 2 == 0) ? 1'b0 : 1'b1;
      upd_rd_row <= $urandom;
      upd_rd_col <= $urandom;
    end else begin
      upd_rd_valid <= 1'b0;
    end
  end

  task automatic wait_flips(input integer limit);
    integer n;
    n = 0;
    while ((flip_wait != 16'd0 || flip_valid) && n < limit) begin
      @(posedge clk);
      n = n + 1;
    end
    if (n >= limit)
      fail($sformatf("flips still pending: %h", flip_wait));
  endtask

  // Stimulus from this block changes 1 ns after the edge, because the simulator can
  // miss a gated edge when a clock-gate enable changes in the same step as the clock.
  task automatic do_reset;
    @(posedge clk);
    #1;
    core_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    clear_reference();
    core_rst_n = 1'b1;
  endtask

  initial begin : stimulus
    integer n;
    integer stalled;
    integer commits_before;

    clear_reference();
    repeat (4) @(posedge clk);
    #1;
    core_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    if (!pc_req_ready)
      fail("pc_req_ready low after the reset ended");

    // Reads after reset are masked to zero
    repeat (50) @(posedge clk);

    // Passes under random precoder load and updater reads
    reads_enable <= 1'b1;
    for (n = 0; n < 60; n = n + 1)
      run_pass($urandom % 16, 20);
    wait_flips(2000);

    // Precoder on few subbands with long sessions
    pc_subband_span = 2;
    pc_percent = 90;
    for (n = 0; n < 20; n = n + 1)
      run_pass($urandom % 4, 0);
    wait_flips(5000);
    pc_subband_span = 16;
    pc_percent = 50;

    // Precoder on the macro being written: writes wait, the queue fills, reads of it are refused
    reads_enable <= 1'b0;
    wait_flips(100);
    while (pointer_at(0, cycle) == pointer_at(4, cycle)) begin
      run_pass(4, 0);
      wait_flips(1000);
    end
    pc_fixed_subband <= 4'd0;
    pc_fixed <= 1'b1;
    fork
      run_pass(4, 0);
    join_none
    repeat (100) @(posedge clk);
    if (wq_count != 4'd8)
      fail($sformatf("queue holds %0d writes while its macro is busy, expected 8", wq_count));
    commits_before = commits;
    pc_fixed <= 1'b0;
    wait fork;
    wait_flips(2000);
    if (commits != commits_before + 1)
      fail("pass after the busy macro did not commit");

    // A flip waits for a write held in its pair stage, while another pair drains
    reads_enable <= 1'b0;
    wait_flips(100);
    while (pointer_at(0, cycle) == pointer_at(4, cycle)) begin
      run_pass(4, 0);
      wait_flips(1000);
    end
    pc_fixed_subband <= 4'd0;
    pc_fixed <= 1'b1;
    repeat (3) @(posedge clk);
    #1;
    n = pointer_at(4, cycle);
    upd_wr_valid = 1'b1;
    upd_wr_subband = 4'd4;
    upd_wr_row = 4'd3;
    upd_wr_col = 2'd1;
    upd_wr_data = {$urandom, $urandom, $urandom, $urandom};
    memory[address_of(1 - n, 4, 3, 1)] = upd_wr_data;
    @(posedge clk);
    #1;
    upd_wr_subband = 4'd6;
    upd_wr_data = {$urandom, $urandom, $urandom, $urandom};
    memory[address_of(1 - pointer_at(6, cycle), 6, 3, 1)] = upd_wr_data;
    @(posedge clk);
    #1;
    upd_wr_valid = 1'b0;
    set_y_valid = 1'b1;
    set_y_subband = 4'd4;
    set_y_mask = 16'hffff;
    set_y_exp = 8'h21;
    set_y_lmax = 4'd9;
    flip_valid = 1'b1;
    flip_subband = 4'd4;
    flips_requested = flips_requested + 1;
    mask[(1 - n)*16 + 4] = 16'hffff;
    exponent[(1 - n)*16 + 4] = 8'h21;
    @(posedge clk);
    #1;
    set_y_valid = 1'b0;
    flip_valid = 1'b0;
    commits_before = commits;
    repeat (20) @(posedge clk);
    if (dut.pair_valid_q !== (4'd1 << (2*(1 - n))))
      fail($sformatf("pair stages %b, expected the write of subband 4 alone", dut.pair_valid_q));
    if (wq_count != 4'd1)
      fail($sformatf("wq_count %0d with one write in a pair stage", wq_count));
    if (!wr_pending[4] || wr_pending[6])
      fail($sformatf("wr_pending %h with the write of subband 4 held", wr_pending));
    if (commits != commits_before || !flip_pending[4])
      fail("flip of subband 4 before its held write");
    pc_fixed <= 1'b0;
    wait_flips(100);
    if (commits != commits_before + 1)
      fail("flip of subband 4 missing after its write");
    pc_fixed_subband <= 4'd4;
    pc_fixed_word <= 1'b1;
    pc_fixed <= 1'b1;
    repeat (5) @(posedge clk);
    pc_fixed <= 1'b0;
    pc_fixed_word <= 1'b0;
    repeat (5) @(posedge clk);

    // Back-to-back sessions on the flipping subband do not hold the flip
    pc_subband_span = 1;
    pc_percent = 100;
    for (n = 0; n < 5; n = n + 1) begin
      run_pass(0, 0);
      wait_flips(200);
    end
    pc_subband_span = 16;
    pc_percent = 50;

    // Reset in mid-traffic, then an access in the first cycle after it
    reads_enable <= 1'b1;
    fork
      run_pass(7, 10);
    join_none
    repeat (30) @(posedge clk);
    disable fork;
    #1;
    upd_wr_valid = 1'b0;
    set_y_valid = 1'b0;
    flip_valid = 1'b0;
    do_reset();
    repeat (3) @(posedge clk);
    for (n = 0; n < 20; n = n + 1)
      run_pass($urandom % 16, 20);
    wait_flips(2000);
    reads_enable <= 1'b0;
    repeat (20) @(posedge clk);

    if (commits != flips_requested)
      fail($sformatf("%0d commits for %0d flips requested", commits, flips_requested));
    if (errors == 0)
      $display("PASS inv_bank_tb");
    else
      $display("FAIL inv_bank_tb with %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL inv_bank_tb watchdog");
    $finish;
  end

endmodule
