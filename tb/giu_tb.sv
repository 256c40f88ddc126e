// Self-checking top-level testbench of giu
`timescale 1ns/1ps

module giu_tb;

  // Clocks and drive offsets
  localparam real PCLK_HALF_NS = 2.0;
  localparam real PCLK_PHASE_NS = 1.37;
  localparam real DRIVE_NS = 0.1;
  localparam real APB_DRIVE_NS = 0.5;

  real period_ns = 0.909;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The odd start phase keeps pclk edges wandering across the clk cycle.
  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // Ports
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         rpt_valid = 1'b0;
  logic         rpt_first = 1'b0;
  logic         rpt_last = 1'b0;
  logic [127:0] rpt_data = '0;
  wire          rpt_ready;
  logic         pc_req_valid = 1'b0;
  logic [3:0]   pc_req_subband = '0;
  logic [3:0]   pc_req_row = '0;
  logic [1:0]   pc_req_col = '0;
  logic         pc_req_last = 1'b0;
  wire          pc_req_ready;
  wire          pc_rsp_valid;
  wire [127:0]  pc_rsp_data;
  wire [7:0]    pc_rsp_exp;
  wire          sts_irq;
  wire          sts_busy;
  wire          sts_commit;
  wire [3:0]    sts_commit_subband;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire [7:0]    scan_out;

  giu dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .rpt_valid          (rpt_valid),
    .rpt_first          (rpt_first),
    .rpt_last           (rpt_last),
    .rpt_data           (rpt_data),
    .rpt_ready          (rpt_ready),
    .pc_req_valid       (pc_req_valid),
    .pc_req_subband     (pc_req_subband),
    .pc_req_row         (pc_req_row),
    .pc_req_col         (pc_req_col),
    .pc_req_last        (pc_req_last),
    .pc_req_ready       (pc_req_ready),
    .pc_rsp_valid       (pc_rsp_valid),
    .pc_rsp_data        (pc_rsp_data),
    .pc_rsp_exp         (pc_rsp_exp),
    .sts_irq            (sts_irq),
    .sts_busy           (sts_busy),
    .sts_commit         (sts_commit),
    .sts_commit_subband (sts_commit_subband),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FLOOR = 12'h00C;
  localparam logic [11:0] ADDR_LIMIT = 12'h010;
  localparam logic [11:0] ADDR_LAMBDA = 12'h100;
  localparam logic [11:0] ADDR_CHEXP = 12'h180;
  localparam int CFG_PENDING = 5;

  localparam int KIND_JOIN = 1;
  localparam int KIND_LEAVE = 2;
  localparam int KIND_REPORT = 3;

  localparam int PC_LATENCY = 3;

  // A full configuration resend moves 35 registers across the clocks, and
  // each needs at least one pclk cycle, so 140 ns is a safe lower bound.
  localparam real RESEND_MIN_NS = 140.0;

  // Run state
  string test_name = "workload";
  string stream_name = "";
  int    seed = 1;
  int    run_limit_cycles = 400000;
  int    cycle = 0;
  bit    finished = 1'b0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: cycle %0d, %0t: %s", test_name, cycle, $realtime, reason);
    finished = 1'b1;
    $finish;
  endtask

  task automatic note(input string text);
    $display("[%0d] %s", cycle, text);
  endtask

  // Pseudo-random source
  // A private xorshift keeps the sequence the same in every simulator.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Shadow of the APB registers
  int unsigned ctrl_shadow;
  int unsigned floor_shadow;
  int unsigned limit_shadow;
  int unsigned lambda_shadow [16];
  int          chexp_shadow [16];

  function automatic void shadow_reset();
    ctrl_shadow = 0;
    floor_shadow = 0;
    limit_shadow = 32'h100;
    for (int s = 0; s < 16; s++) begin
      lambda_shadow[s] = 32'h100;
      chexp_shadow[s] = 0;
    end
  endfunction

  // Write refusals and stored bits, as the register table gives them
  function automatic bit write_refused(input logic [11:0] address, input logic [31:0] value);
    logic [11:0] word = {address[11:2], 2'b00};
    if (word == ADDR_ID || word == ADDR_CTRL || word == ADDR_STATUS || word == ADDR_FLOOR)
      return 1'b0;
    if (word == ADDR_LIMIT)
      return value[15:0] < 16;
    if (word >= ADDR_LAMBDA && word < ADDR_LAMBDA + 64)
      return value[15:0] == 0;
    if (word >= ADDR_CHEXP && word < ADDR_CHEXP + 64)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit address_mapped(input logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    return word <= ADDR_LIMIT || (word >= ADDR_LAMBDA && word < ADDR_LAMBDA + 64) ||
           (word >= ADDR_CHEXP && word < ADDR_CHEXP + 64);
  endfunction

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] value);
    logic [11:0] word = {address[11:2], 2'b00};
    if (write_refused(address, value))
      return;
    if (word == ADDR_CTRL)
      ctrl_shadow = value[7:0];
    else if (word == ADDR_FLOOR)
      floor_shadow = value[15:0];
    else if (word == ADDR_LIMIT)
      limit_shadow = value[15:0];
    else if (word >= ADDR_LAMBDA && word < ADDR_LAMBDA + 64)
      lambda_shadow[(word - ADDR_LAMBDA) >> 2] = value[15:0];
    else if (word >= ADDR_CHEXP && word < ADDR_CHEXP + 64)
      chexp_shadow[(word - ADDR_CHEXP) >> 2] = $signed(value[5:0]);
  endfunction

  // Channel shadow
  // Filled from the beats of every message that the bench completes, so the
  // direct inverse uses exactly the channels that the block was sent.
  logic [15:0] channel_i [16][16][32];
  logic [15:0] channel_q [16][16][32];
  logic [15:0] message_i [16][32];
  logic [15:0] message_q [16][32];
  int unsigned user_mask = 0;

  //--------------------------------------------------------------------------
  // Port monitor, sampled at the falling clk edge
  //--------------------------------------------------------------------------

  // Inputs change at DRIVE_NS after the rising edge and registered outputs at
  // the rising edge, so the falling edge sees what the next rising edge will
  // take. Drivers read the monitor's flags after that edge.
  bit    reset_edge = 1'b0;
  bit    rpt_accepted = 1'b0;
  bit    pc_accepted = 1'b0;
  bit [PC_LATENCY-1:0] accept_pipe = '0;

  // Tolerance of the direct-inverse check
  // The bound is (1 + kappa) (k + 1) 2^-12, from the model's accuracy
  // derivation. The bench cannot see rebuilds, so k counts every commit of
  // the subband since the last core reset, which empties every copy, and
  // kappa is the largest seen on it since then.
  real kappa_seen [16];
  real worst_error = 0.0;
  real worst_allowed = 0.0;

  int    commit_count [16];
  int    steps_since_clear [16];
  int    commit_total = 0;
  int    flips_after_session = 0;
  int    busy_low_run = 0;
  int    busy_last_high = -1000;

  typedef struct {
    int          subband;
    int          first_sample;
    int          last_sample;
    int          epoch;
    int          requests;
    int          responses;
    bit          closed;
    bit          in_order;
    logic [63:0] hash;
    logic [7:0]  exponent;
    bit          exponent_mixed;
  } session_t;

  localparam int SESSION_SLOTS = 8;
  session_t    sessions [SESSION_SLOTS];
  logic [127:0] session_words [SESSION_SLOTS][64];
  int          session_count = 0;
  int          session_open = -1;
  int          epoch_slot = 0;
  int          epoch_sample = -1;
  real         rpt_accept_time = -1.0;
  real         pc_accept_time = -1.0;
  int          request_session [$];
  int          request_word [$];
  int          request_cycle [$];
  logic [63:0] word_value [longint];
  int          word_checks = 0;
  logic [63:0] copy_hash [int];
  int          session_checks = 0;

  int          commit_log_sample [$];
  int          commit_log_subband [$];

  function automatic logic [63:0] hash_step(input logic [63:0] state, input logic [63:0] value);
    logic [63:0] mixed;
    mixed = (state ^ value) * 64'h9E37_79B9_7F4A_7C15;
    return mixed ^ (mixed >> 29);
  endfunction

  function automatic logic [63:0] hash_word(input logic [63:0] state, input logic [127:0] word,
                                           input logic [7:0] exponent);
    logic [63:0] next;
    next = hash_step(state, word[63:0]);
    next = hash_step(next, word[127:64]);
    return hash_step(next, {56'd0, exponent});
  endfunction

  // Output X check
  bit x_check_core = 1'b0;
  bit x_check_apb = 1'b0;

  // Expectations that reset runs switch on
  bit zero_responses = 1'b0;
  bit pc_ready_held = 1'b0;
  bit pc_first_armed = 1'b0;
  int pc_first_cycle = -1;

  always @(posedge clk)
    reset_edge = !rst_n;

  // sts_irq through each reset
  // Reset inputs are counted at the falling clk edge, away from the rising
  // edge, so a sample count of n means at least n - 1 rising edges in reset.
  int  core_reset_samples = 0;
  int  apb_reset_samples = 0;
  bit  irq_held_low = 1'b0;

  always @(posedge clk)
    if (!finished)
      cycle++;

  always @(negedge clk) begin
    if (!finished)
      monitor_sample();
  end

  task automatic monitor_sample();
    bit rsp_expected;
    int slot;

    // Four-state outputs
    if (x_check_core) begin
      if ($isunknown({rpt_ready, pc_req_ready, pc_rsp_valid, sts_irq, sts_busy, sts_commit}))
        fail($sformatf("a control output of the clk domain is unknown: rpt_ready %b, pc_req_ready %b, pc_rsp_valid %b, sts_irq %b, sts_busy %b, sts_commit %b",
                       rpt_ready, pc_req_ready, pc_rsp_valid, sts_irq, sts_busy, sts_commit));
      if ($isunknown(scan_out))
        fail("scan_out is unknown");
      if ($isunknown(sts_commit_subband))
        fail("sts_commit_subband is unknown");
      if (pc_rsp_valid && $isunknown({pc_rsp_data, pc_rsp_exp}))
        fail("precoder response data is unknown while pc_rsp_valid is high");
    end

    // Reset behaviour
    if (!rst_n && (rpt_ready !== 1'b0 || pc_req_ready !== 1'b0))
      fail("rpt_ready or pc_req_ready is high while rst_n is asserted");
    core_reset_samples = rst_n ? 0 : core_reset_samples + 1;
    apb_reset_samples = presetn ? 0 : apb_reset_samples + 1;
    if (core_reset_samples >= 3 && sts_irq !== 1'b0)
      fail("sts_irq is not low from the second clk edge of a core reset");
    if (apb_reset_samples >= 4 && sts_irq !== 1'b0)
      fail("sts_irq is not low 3 clk cycles after presetn fell");
    if (core_reset_samples >= 3)
      irq_held_low = 1'b1;
    else if (rst_n && rpt_ready === 1'b1)
      irq_held_low = 1'b0;
    if (irq_held_low && rst_n && sts_irq !== 1'b0)
      fail("sts_irq rose after a core reset before rpt_ready, although the core's copy of the flags was cleared");
    if (reset_edge) begin
      if (pc_rsp_valid !== 1'b0 || sts_commit !== 1'b0 || sts_busy !== 1'b0)
        fail("pc_rsp_valid, sts_commit or sts_busy is high after a clk edge in reset");
      accept_pipe = '0;
      request_session.delete();
      request_word.delete();
      request_cycle.delete();
      copy_hash.delete();
      word_value.delete();
      for (int s = 0; s < 16; s++) begin
        steps_since_clear[s] = 0;
        kappa_seen[s] = 0.0;
      end
      if (session_open >= 0) begin
        sessions[session_open % SESSION_SLOTS].closed = 1'b1;
        sessions[session_open % SESSION_SLOTS].requests = -1;
      end
      session_open = -1;
    end

    // Handshakes
    rpt_accepted = rpt_valid && rpt_ready;
    pc_accepted = pc_req_valid && pc_req_ready;
    if (rpt_accepted)
      rpt_accept_time = $realtime;
    if (pc_accepted)
      pc_accept_time = $realtime;
    if (pc_accepted && pc_first_armed) begin
      pc_first_cycle = cycle;
      pc_first_armed = 1'b0;
    end
    if (pc_ready_held && pc_req_ready !== 1'b1)
      fail("pc_req_ready fell, although an APB reset leaves the precoder port running");

    // Commit pulses
    if (sts_commit === 1'b1) begin
      int s;
      s = sts_commit_subband;
      if (busy_last_high < cycle - 2 && sts_busy !== 1'b1)
        fail($sformatf("commit of subband %0d while the block has been idle", s));
      commit_count[s]++;
      steps_since_clear[s]++;
      commit_total++;
      for (int k = 0; k < SESSION_SLOTS; k++)
        if (sessions[k].closed && sessions[k].subband == s && sessions[k].requests > 0 &&
            sessions[k].last_sample == cycle - 2)
          flips_after_session++;
      commit_log_sample.push_back(cycle);
      commit_log_subband.push_back(s);
      if (session_open >= 0) begin
        session_t open_session;
        open_session = sessions[session_open % SESSION_SLOTS];
        if (open_session.subband == s && cycle >= open_session.first_sample + 2)
          fail($sformatf("subband %0d flipped inside a precoder session opened at cycle %0d",
                         s, open_session.first_sample));
      end
      for (int k = 0; k < SESSION_SLOTS; k++)
        if (sessions[k].closed && sessions[k].subband == s && sessions[k].requests > 0 &&
            cycle >= sessions[k].first_sample + 2 && cycle <= sessions[k].last_sample + 1)
          fail($sformatf("subband %0d flipped inside a precoder session (cycles %0d to %0d)",
                         s, sessions[k].first_sample, sessions[k].last_sample));
    end
    if (sts_busy === 1'b1 || rpt_accepted) begin
      if (sts_busy === 1'b1)
        busy_last_high = cycle;
      busy_low_run = 0;
    end
    else begin
      busy_low_run++;
    end

    // Epoch of a session opened one cycle ago
    // A request accepted in the cycle before a commit pulse sees the new copy,
    // so the epoch is read one sample after the first acceptance.
    if (cycle == epoch_sample)
      sessions[epoch_slot].epoch = commit_count[sessions[epoch_slot].subband];

    // Responses
    rsp_expected = accept_pipe[PC_LATENCY-1];
    if (pc_rsp_valid !== rsp_expected)
      fail($sformatf("pc_rsp_valid is %b, expected %b (%0d cycles after acceptance)",
                     pc_rsp_valid, rsp_expected, PC_LATENCY));
    if (rsp_expected && zero_responses && pc_rsp_data !== '0)
      fail($sformatf("precoder response 0x%032x while no user has joined since the core reset",
                     pc_rsp_data));
    if (rsp_expected) begin
      slot = request_session.pop_front();
      if (slot >= 0)
        session_response(slot % SESSION_SLOTS);
      word_response(request_word.pop_front(), request_cycle.pop_front());
    end
    accept_pipe = {accept_pipe[PC_LATENCY-2:0], pc_accepted};

    // Requests
    if (pc_accepted)
      session_request();
  endtask

  task automatic session_request();
    int s;
    int slot;
    s = pc_req_subband;
    if (session_open >= 0 && sessions[session_open % SESSION_SLOTS].subband != s)
      session_close();
    if (session_open < 0) begin
      slot = session_count % SESSION_SLOTS;
      if (sessions[slot].requests > 0 && !(sessions[slot].closed &&
          sessions[slot].responses == sessions[slot].requests))
        fail("too many precoder sessions in flight for the monitor");
      sessions[slot].subband = s;
      sessions[slot].first_sample = cycle;
      sessions[slot].last_sample = cycle;
      sessions[slot].epoch = -1;
      sessions[slot].requests = 0;
      sessions[slot].responses = 0;
      sessions[slot].closed = 1'b0;
      sessions[slot].in_order = 1'b1;
      sessions[slot].hash = 64'h0123_4567_89AB_CDEF;
      sessions[slot].exponent = '0;
      sessions[slot].exponent_mixed = 1'b0;
      session_open = session_count;
      session_count++;
      epoch_slot = slot;
      epoch_sample = cycle + 1;
    end
    slot = session_open % SESSION_SLOTS;
    if ({pc_req_row, pc_req_col} != sessions[slot].requests[5:0] || sessions[slot].requests >= 64)
      sessions[slot].in_order = 1'b0;
    sessions[slot].requests++;
    sessions[slot].last_sample = cycle;
    request_session.push_back(session_open);
    request_word.push_back(s * 64 + {pc_req_row, pc_req_col});
    request_cycle.push_back(cycle);
    if (pc_req_last)
      session_close();
  endtask

  task automatic session_close();
    int slot;
    slot = session_open % SESSION_SLOTS;
    sessions[slot].closed = 1'b1;
    session_open = -1;
    if (sessions[slot].responses == sessions[slot].requests)
      session_finish(slot);
  endtask

  task automatic session_response(input int slot);
    int index;
    index = sessions[slot].responses;
    if (index == 0)
      sessions[slot].exponent = pc_rsp_exp;
    else if (pc_rsp_exp !== sessions[slot].exponent)
      sessions[slot].exponent_mixed = 1'b1;
    if (index < 64)
      session_words[slot][index] = pc_rsp_data;
    sessions[slot].hash = hash_word(sessions[slot].hash, pc_rsp_data, pc_rsp_exp);
    sessions[slot].responses++;
    if (sessions[slot].closed && sessions[slot].responses == sessions[slot].requests)
      session_finish(slot);
  endtask

  // Every read of one word of one copy must return the same value. The copy
  // of a request is fixed by the commits up to one cycle after acceptance.
  task automatic word_response(input int word, input int accepted);
    int s;
    int epoch;
    longint key;
    logic [63:0] value;
    s = word / 64;
    epoch = commit_count[s];
    for (int k = commit_log_sample.size() - 1; k >= 0 && commit_log_sample[k] > accepted + 1; k--)
      if (commit_log_subband[k] == s)
        epoch--;
    key = longint'(epoch) * 1024 + word;
    value = hash_word(64'd0, pc_rsp_data, pc_rsp_exp);
    if (!word_value.exists(key))
      word_value[key] = value;
    else if (word_value[key] != value)
      fail($sformatf("subband %0d row %0d group %0d read 0x%032x (exponent 0x%02x), which differs from an earlier read of the same copy (epoch %0d)",
                     s, (word % 64) / 4, word % 4, pc_rsp_data, pc_rsp_exp, epoch));
    word_checks++;
  endtask

  // Every full session of one epoch must read the same copy
  task automatic session_finish(input int slot);
    int key;
    if (sessions[slot].exponent_mixed)
      fail($sformatf("pc_rsp_exp changed inside a session on subband %0d opened at cycle %0d",
                     sessions[slot].subband, sessions[slot].first_sample));
    if (sessions[slot].in_order && sessions[slot].requests == 64) begin
      key = sessions[slot].subband * 65536 + sessions[slot].epoch;
      if (!copy_hash.exists(key))
        copy_hash[key] = sessions[slot].hash;
      else if (copy_hash[key] != sessions[slot].hash)
        fail($sformatf("session on subband %0d at cycle %0d differs from an earlier session of the same copy (epoch %0d)",
                       sessions[slot].subband, sessions[slot].first_sample, sessions[slot].epoch));
      session_checks++;
    end
  endtask

  // APB side X check
  always @(negedge pclk)
    if (!finished && x_check_apb && $isunknown({apb_pready, apb_pslverr}))
      fail("apb_pready or apb_pslverr is unknown");

  // Ready outputs at the fall of rst_n
  real rst_fall_time = -1.0;
  real rpt_ready_fall_time = -2.0;
  real pc_ready_fall_time = -2.0;

  always @(negedge rst_n)
    rst_fall_time = $realtime;
  always @(negedge rpt_ready)
    rpt_ready_fall_time = $realtime;
  always @(negedge pc_req_ready)
    pc_ready_fall_time = $realtime;

  // Watchdog
  initial begin
    forever begin
      @(posedge clk);
      if (cycle > run_limit_cycles)
        fail($sformatf("watchdog: run exceeded %0d cycles", run_limit_cycles));
    end
  end

  //--------------------------------------------------------------------------
  // Drivers
  //--------------------------------------------------------------------------

  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  // Inputs of the clk domain change only at DRIVE_NS after an edge, because
  // a change between the monitor's sample and the edge would be taken by the
  // block unseen. Tasks that may start after an APB access align first.
  real edge_time = 0.0;

  always @(posedge clk)
    edge_time = $realtime;

  task automatic clk_align();
    if ($realtime - edge_time - DRIVE_NS > 0.0005 || $realtime - edge_time - DRIVE_NS < -0.0005)
      clk_step();
  endtask

  task automatic clk_wait(input int cycles);
    repeat (cycles)
      clk_step();
  endtask

  // Report stream
  // The bench decodes its own messages from the beats it sends, so it knows
  // which events the block must have queued.
  int beat_index = 0;
  int message_kind = 0;
  int message_user = 0;
  bit message_broken = 1'b0;
  int events_sent = 0;
  int reports_sent = 0;

  task automatic offer_beat(input bit first, input bit last, input logic [127:0] data,
                            input bit track);
    int waited;
    clk_align();
    rpt_valid = 1'b1;
    rpt_first = first;
    rpt_last = last;
    rpt_data = data;
    waited = 0;
    do begin
      clk_step();
      waited++;
      if (waited > 200000)
        fail("report beat not accepted within 200000 cycles");
    end while (!rpt_accepted);
    if (track)
      track_beat(first, last, data);
  endtask

  task automatic rpt_idle();
    rpt_valid = 1'b0;
    rpt_first = 1'b0;
    rpt_last = 1'b0;
  endtask

  function automatic bit header_decodes(input logic [127:0] data);
    return data[1:0] != 2'd0 && data[3:2] == 2'd0 && data[127:8] == '0;
  endfunction

  // Framing as the interface rules give it, for messages the bench itself
  // built or read from a command stream
  task automatic track_beat(input bit first, input bit last, input logic [127:0] data);
    if (first) begin
      beat_index = 0;
      message_broken = !header_decodes(data);
      message_kind = data[1:0];
      message_user = data[7:4];
      if (!message_broken && (message_kind == KIND_LEAVE) != last)
        message_broken = 1'b1;
      if (!message_broken && message_kind == KIND_LEAVE && last)
        message_complete();
      if (message_kind != KIND_LEAVE)
        beat_index = 1;
      return;
    end
    if (message_broken || beat_index == 0)
      return;
    for (int k = 0; k < 4; k++) begin
      message_i[(beat_index - 1) / 8][4 * ((beat_index - 1) % 8) + k] = data[32 * k + 16 +: 16];
      message_q[(beat_index - 1) / 8][4 * ((beat_index - 1) % 8) + k] = data[32 * k +: 16];
    end
    if (last != (beat_index == 128)) begin
      message_broken = 1'b1;
      beat_index = 0;
      return;
    end
    if (beat_index == 128) begin
      message_complete();
      beat_index = 0;
    end
    else begin
      beat_index++;
    end
  endtask

  task automatic message_complete();
    events_sent++;
    if (message_kind == KIND_LEAVE) begin
      user_mask &= ~(32'd1 << message_user);
      return;
    end
    if (message_kind == KIND_REPORT)
      reports_sent++;
    user_mask |= 32'd1 << message_user;
    for (int entry = 0; entry < 512; entry++) begin
      channel_i[entry / 32][message_user][entry % 32] = message_i[entry / 32][entry % 32];
      channel_q[entry / 32][message_user][entry % 32] = message_q[entry / 32][entry % 32];
    end
  endtask

  // A message that a core reset cuts off is dropped by the block as well
  task automatic message_abandon();
    message_broken = 1'b1;
    beat_index = 0;
  endtask

  // Message builders
  logic [15:0] build_i [16][32];
  logic [15:0] build_q [16][32];

  function automatic logic [127:0] header_word(input int kind, input int user);
    logic [127:0] word = '0;
    word[1:0] = kind[1:0];
    word[7:4] = user[3:0];
    return word;
  endfunction

  function automatic logic [127:0] channel_beat(input int index);
    logic [127:0] word;
    int s;
    int group;
    s = (index - 1) / 8;
    group = (index - 1) % 8;
    for (int k = 0; k < 4; k++)
      word[32 * k +: 32] = {build_i[s][4 * group + k], build_q[s][4 * group + k]};
    return word;
  endfunction

  function automatic logic [15:0] random_mantissa(input int low, input int high);
    int magnitude;
    magnitude = random_range(low, high);
    return (random32() & 1) ? 16'(-magnitude) : 16'(magnitude);
  endfunction

  function automatic void build_channel(input int low, input int high);
    for (int entry = 0; entry < 512; entry++) begin
      build_i[entry / 32][entry % 32] = random_mantissa(low, high);
      build_q[entry / 32][entry % 32] = random_mantissa(low, high);
    end
  endfunction

  task automatic send_message(input int kind, input int user, input int stop_after);
    int beats;
    beats = (kind == KIND_LEAVE) ? 1 : 129;
    for (int index = 0; index < beats; index++) begin
      if (index == stop_after)
        break;
      if (index == 0)
        offer_beat(1'b1, beats == 1, header_word(kind, user), 1'b1);
      else
        offer_beat(1'b0, index == 128, channel_beat(index), 1'b1);
    end
    rpt_idle();
  endtask

  // APB master
  // Accesses follow the protocol with wait states, because apb_pready is low
  // while the APB domain is in reset.
  bit apb_busy = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_value, output bit error);
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_setup(write, address, value);
    apb_complete(read_value, error);
    apb_busy = 1'b0;
  endtask

  task automatic apb_setup(input bit write, input logic [11:0] address, input logic [31:0] value);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
  endtask

  task automatic apb_complete(output logic [31:0] read_value, output bit error);
    int waited;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1)
        break;
      if ($isunknown(apb_pready) && x_check_apb)
        fail("apb_pready is unknown in an access phase");
      waited++;
      if (waited > 1000)
        fail("APB access not completed within 1000 pclk cycles");
    end
    if ($isunknown(apb_pslverr))
      fail("apb_pslverr is unknown when the access completes");
    error = apb_pslverr;
    read_value = apb_prdata;
    if (!apb_pwrite && $isunknown(apb_prdata))
      fail($sformatf("apb_prdata is unknown in the read of 0x%03x", apb_paddr));
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value,
                           input bit expect_error);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, value, unused, error);
    if (error != expect_error)
      fail($sformatf("write of 0x%08x to 0x%03x: pslverr %b, expected %b",
                     value, address, error, expect_error));
    shadow_write(address, value);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_access(1'b0, address, 32'd0, value, error);
    if (error != !address_mapped(address))
      fail($sformatf("read of 0x%03x: pslverr %b", address, error));
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input bit expect_error);
    logic [31:0] value;
    bit error;
    apb_access(1'b0, address, 32'd0, value, error);
    if (error != expect_error)
      fail($sformatf("read of 0x%03x: pslverr %b, expected %b", address, error, expect_error));
    if ((value & mask) !== (expected & mask))
      fail($sformatf("read of 0x%03x gave 0x%08x, expected 0x%08x under mask 0x%08x",
                     address, value, expected, mask));
  endtask

  // Wait until the block is idle
  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    rpt_idle();
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
      if (polls > 20000)
        fail("CFG_PENDING did not clear");
    end while (status[CFG_PENDING]);
    polls = 0;
    while (busy_low_run < 16) begin
      clk_step();
      polls++;
      if (polls > 300000)
        fail("sts_busy did not stay low for 16 cycles");
    end
  endtask

  // Precoder sessions
  bit pc_busy = 1'b0;

  task automatic pc_acquire();
    while (pc_busy)
      clk_step();
    pc_busy = 1'b1;
  endtask

  // Reads the 64 words of a subband in address order as one session.
  // Returns the monitor slot that holds the responses.
  task automatic pc_session(input int s, output int slot);
    int index;
    int waited;
    int id;
    id = -1;
    index = 0;
    clk_align();
    while (index < 64) begin
      pc_req_valid = 1'b1;
      pc_req_subband = s[3:0];
      pc_req_row = index[5:2];
      pc_req_col = index[1:0];
      pc_req_last = index == 63;
      waited = 0;
      do begin
        clk_step();
        waited++;
        if (waited > 100000)
          fail("precoder request not accepted within 100000 cycles");
      end while (!pc_accepted);
      if (index == 0)
        id = session_count - 1;
      index++;
    end
    pc_req_valid = 1'b0;
    pc_req_last = 1'b0;
    slot = id % SESSION_SLOTS;
    waited = 0;
    while (sessions[slot].responses < 64) begin
      clk_step();
      waited++;
      if (waited > 16)
        fail("precoder responses missing");
    end
  endtask

  task automatic pc_read_subband(input int s, output int slot);
    pc_acquire();
    pc_session(s, slot);
    pc_busy = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // Checks of a subband
  //--------------------------------------------------------------------------

  // Unpack one entry of a response word
  function automatic int entry_i(input logic [127:0] word, input int k);
    return $signed(word[32 * k + 16 +: 16]);
  endfunction

  function automatic int entry_q(input logic [127:0] word, input int k);
    return $signed(word[32 * k +: 16]);
  endfunction


  // Direct inverse of G = H^H H + lambda I over the users in mask, in units of
  // 2^(-2 CHEXP_s). The complex matrix is inverted as its real form.
  real inverse_re [16][16];
  real inverse_im [16][16];
  real gram_norm;
  int  antennas = 32;          // a variable, so the loop is not unrolled

  function automatic bit direct_inverse(input int s, input int unsigned mask);
    real work [32][64];
    int  users [16];
    int  n;
    real lambda;
    real pivot;
    real factor;
    real re;
    real im;
    int  best;

    n = 0;
    for (int u = 0; u < 16; u++)
      if (mask[u]) begin
        users[n] = u;
        n++;
      end
    lambda = real'(lambda_shadow[s]) * 65536.0;
    gram_norm = 0.0;
    for (int a = 0; a < n; a++)
      for (int b = 0; b < n; b++) begin
        re = 0.0;
        im = 0.0;
        for (int ant = 0; ant < antennas; ant++) begin
          real ai;
          real aq;
          real bi;
          real bq;
          ai = real'($signed(channel_i[s][users[a]][ant]));
          aq = real'($signed(channel_q[s][users[a]][ant]));
          bi = real'($signed(channel_i[s][users[b]][ant]));
          bq = real'($signed(channel_q[s][users[b]][ant]));
          re += ai * bi + aq * bq;
          im += ai * bq - aq * bi;
        end
        if (a == b)
          re += lambda;
        gram_norm += re * re + im * im;
        work[a][b] = re;
        work[a][b + n] = -im;
        work[a + n][b] = im;
        work[a + n][b + n] = re;
      end
    gram_norm = $sqrt(gram_norm);
    for (int r = 0; r < 2 * n; r++)
      for (int c = 0; c < 2 * n; c++)
        work[r][2 * n + c] = (r == c) ? 1.0 : 0.0;

    // Gauss-Jordan with partial pivoting
    for (int c = 0; c < 2 * n; c++) begin
      best = c;
      for (int r = c + 1; r < 2 * n; r++)
        if ((work[r][c] < 0 ? -work[r][c] : work[r][c]) >
            (work[best][c] < 0 ? -work[best][c] : work[best][c]))
          best = r;
      if (work[best][c] == 0.0)
        return 1'b0;
      if (best != c)
        for (int k = 0; k < 4 * n; k++) begin
          real swap;
          swap = work[c][k];
          work[c][k] = work[best][k];
          work[best][k] = swap;
        end
      pivot = work[c][c];
      for (int k = 0; k < 4 * n; k++)
        work[c][k] /= pivot;
      for (int r = 0; r < 2 * n; r++)
        if (r != c && work[r][c] != 0.0) begin
          factor = work[r][c];
          for (int k = 0; k < 4 * n; k++)
            work[r][k] -= factor * work[c][k];
        end
    end

    for (int entry = 0; entry < 256; entry++) begin
      inverse_re[entry / 16][entry % 16] = 0.0;
      inverse_im[entry / 16][entry % 16] = 0.0;
    end
    for (int a = 0; a < n; a++)
      for (int b = 0; b < n; b++) begin
        inverse_re[users[a]][users[b]] = work[a][2 * n + b];
        inverse_im[users[a]][users[b]] = work[a + n][2 * n + b];
      end
    return 1'b1;
  endfunction

  // Compares a session's words with the direct inverse of the bench's channels
  task automatic check_direct(input int s, input int slot, input int unsigned mask);
    real scale;
    real error_sum;
    real reference_sum;
    real inverse_norm;
    real relative;
    real allowed;
    real kappa;
    int  exponent;
    logic [127:0] word;

    if (mask != 0 && !direct_inverse(s, mask))
      fail($sformatf("direct inverse of subband %0d is singular", s));
    exponent = $signed(sessions[slot].exponent);
    scale = 2.0 ** (exponent + 2 * chexp_shadow[s]);
    error_sum = 0.0;
    reference_sum = 0.0;
    for (int entry = 0; entry < 256; entry++) begin
      int row;
      int column;
      real got_re;
      real got_im;
      row = entry / 16;
      column = entry % 16;
      word = session_words[slot][entry / 4];
      if (!mask[row] || !mask[column]) begin
        if (word[32 * (column % 4) +: 32] !== '0)
          fail($sformatf("subband %0d entry (%0d,%0d) of an inactive user reads 0x%08x",
                         s, row, column, word[32 * (column % 4) +: 32]));
        continue;
      end
      got_re = real'(entry_i(word, column % 4)) * scale;
      got_im = real'(entry_q(word, column % 4)) * scale;
      error_sum += (got_re - inverse_re[row][column]) ** 2 + (got_im - inverse_im[row][column]) ** 2;
      reference_sum += inverse_re[row][column] ** 2 + inverse_im[row][column] ** 2;
    end
    if (mask == 0)
      return;
    inverse_norm = $sqrt(reference_sum);
    relative = $sqrt(error_sum) / inverse_norm;
    kappa = gram_norm * inverse_norm;
    if (kappa > kappa_seen[s])
      kappa_seen[s] = kappa;
    allowed = (1.0 + kappa_seen[s]) * real'(steps_since_clear[s] + 1) / 4096.0;
    if (relative > worst_error) begin
      worst_error = relative;
      worst_allowed = allowed;
    end
    if (relative > allowed)
      direct_miss($sformatf("subband %0d differs from the direct inverse: relative error %.3e, allowed %.3e (condition %.3e, users 0x%04x)",
                            s, relative, allowed, kappa, mask), relative / allowed);
  endtask

  //--------------------------------------------------------------------------
  // Command streams from the model
  //--------------------------------------------------------------------------

  localparam int COMMAND_WORDS = 16384;
  localparam int EXPECTED_WORDS = 65 * 800;

  logic [143:0] commands [COMMAND_WORDS];
  logic [127:0] expected [EXPECTED_WORDS];
  int           expected_index = 0;
  int           checks_done = 0;

  // Some loop bounds are variables, because Verilator unrolls loops with
  // constant bounds into every inlined call and the C++ then takes far too
  // long to compile.
  int           block_words = 64;

  // Idle cycles between beats, which the results must not depend on
  bit           beat_gaps = 1'b0;

  // Words that no file line can hold mark the end of what was read, because
  // a two-state simulator turns X into zero.
  localparam logic [143:0] NO_COMMAND = {8'hEE, 136'd0};
  localparam logic [127:0] NO_BLOCK = {32'hEEEE_EEEE, 96'd0};

  task automatic load_stream(input string name);
    string base;
    base = {"tb/vectors/", name};
    for (int k = 0; k < COMMAND_WORDS; k++)
      commands[k] = NO_COMMAND;
    for (int k = 0; k < EXPECTED_WORDS; k++)
      expected[k] = NO_BLOCK;
    $readmemh({base, ".cmd.hex"}, commands);
    $readmemh({base, ".exp.hex"}, expected);
    if (commands[0] === NO_COMMAND)
      fail({"cannot read ", base, ".cmd.hex"});
  endtask

  // Reads one subband and compares it with the next expected block
  task automatic check_expected(input int s);
    int slot;
    logic [127:0] head;
    int unsigned mask;
    head = expected[expected_index];
    if (head === NO_BLOCK || $isunknown(head) || head[127:24] != '0)
      fail($sformatf("expected block %0d is missing", checks_done));
    mask = head[23:8];
    pc_read_subband(s, slot);
    if (mask != 0 && sessions[slot].exponent !== head[7:0])
      fail($sformatf("check %0d, subband %0d: pc_rsp_exp 0x%02x, expected 0x%02x",
                     checks_done, s, sessions[slot].exponent, head[7:0]));
    for (int index = 0; index < block_words; index++)
      if (session_words[slot][index] !== expected[expected_index + 1 + index])
        fail($sformatf("check %0d, subband %0d, word %0d (row %0d, group %0d): 0x%032x, expected 0x%032x",
                       checks_done, s, index, index / 4, index % 4,
                       session_words[slot][index], expected[expected_index + 1 + index]));
    if (mask != (user_mask & 32'hFFFF))
      fail($sformatf("check %0d, subband %0d: expected mask 0x%04x but the bench sent users 0x%04x",
                     checks_done, s, mask, user_mask));
    check_direct(s, slot, mask);
    expected_index += 65;
    checks_done++;
  endtask

  task automatic run_stream(input string name);
    logic [143:0] command;
    logic [7:0] opcode;
    logic [7:0] aux;
    logic [127:0] data;
    int index;

    load_stream(name);
    index = 0;
    forever begin
      command = commands[index];
      if (command === NO_COMMAND || $isunknown(command))
        fail($sformatf("command %0d of %s is unreadable", index, name));
      opcode = command[143:136];
      aux = command[135:128];
      data = command[127:0];
      if (opcode != 8'h01)
        rpt_idle();
      case (opcode)
        8'h01: begin
          if (beat_gaps && random32() % 8 == 0) begin
            rpt_idle();
            clk_wait(random_range(1, 3));
          end
          offer_beat(aux[0], aux[1], data, 1'b1);
        end
        8'h02:
          apb_write(data[43:32], data[31:0], aux[0]);
        8'h03:
          wait_idle();
        8'h04:
          check_expected(aux[3:0]);
        8'h05:
          break;
        8'h06: begin
          apb_read_check(data[43:32], data[31:0], data[95:64], aux[0]);
          if (data[43:32] == ADDR_STATUS && (data[68:64] == 5'h1F)) begin
            if (sts_irq !== |(data[4:0] & ctrl_shadow[4:0]))
              fail($sformatf("sts_irq is %b with STATUS 0x%02x and CTRL 0x%02x",
                             sts_irq, data[4:0], ctrl_shadow[7:0]));
          end
        end
        default:
          fail($sformatf("command %0d of %s has unknown opcode 0x%02x", index, name, opcode));
      endcase
      index++;
    end
    rpt_idle();
    if (expected[expected_index] !== NO_BLOCK)
      fail($sformatf("%s: expected results left over after %0d checks", name, checks_done));
    note($sformatf("%s: %0d commands, %0d checks, %0d events", name, index, checks_done, events_sent));
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  // Asserts rst_n between clk edges, optionally with presetn at the same
  // instant, and checks that both ready outputs fall in that time step.
  task automatic core_reset_assert(input bit with_apb);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    if (with_apb) begin
      presetn = 1'b0;
      shadow_reset();
    end
    #0.001;
    if (rpt_ready !== 1'b0 || pc_req_ready !== 1'b0)
      fail("rpt_ready or pc_req_ready still high after rst_n fell");
    if (rpt_ready_fall_time > rst_fall_time || pc_ready_fall_time > rst_fall_time)
      fail("rpt_ready or pc_req_ready fell later than rst_n");
    user_mask = 0;
    message_abandon();
  endtask

  // Ends a reset made by core_reset_assert at exactly the minimum length
  task automatic core_reset_release();
    #(4.0 * period_ns - 0.001);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_release();
    #(8.0 * PCLK_HALF_NS);
    presetn = 1'b1;
    fork
      check_pready_release();
    join_none
  endtask

  // apb_pready rises at the third pclk edge after release
  // A release in the same time step as a pclk edge is skipped, because the
  // order of the two events there is a simulator race.
  realtime pclk_rise_time = 0.0;
  always @(posedge pclk)
    pclk_rise_time = $realtime;

  task automatic check_pready_release();
    if ($realtime - pclk_rise_time < 0.01)
      return;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge pclk);
      #(APB_DRIVE_NS);
      if (presetn !== 1'b1)
        return;
      if ((apb_pready === 1'b1) != (edge_count == 3))
        fail($sformatf("apb_pready is %b after pclk edge %0d of %0d after presetn rose", apb_pready, edge_count, 3));
    end
  endtask

  // Power-on reset of both domains
  // Both resets fall just after time 0, because an input that starts low
  // gives the reset synchronizers no edge to assert on.
  task automatic initial_reset();
    shadow_reset();
    #0.05;
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_step();
    x_check_core = 1'b1;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    x_check_apb = 1'b1;
    clk_wait(8);
    rst_n = 1'b1;
    presetn = 1'b1;
    clk_wait(4);
  endtask

  // A beat offered from the first cycle after rst_n rises waits for the
  // resend. A precoder request is taken at the fourth edge after release.
  task automatic check_held_after_reset(input real release_time, input int release_cycle,
                                        input bit with_request);
    int waited;
    waited = 0;
    while (rpt_accept_time < release_time || (with_request && pc_first_armed)) begin
      clk_step();
      waited++;
      if (waited > 20000)
        fail("a beat or request offered at the end of a reset was not accepted within 20000 cycles");
    end
    if (rpt_accept_time - release_time < RESEND_MIN_NS)
      fail($sformatf("a beat was accepted %.1f ns after rst_n rose, before the configuration could be resent",
                     rpt_accept_time - release_time));
    if (with_request && pc_first_cycle != release_cycle + 3)
      fail($sformatf("a precoder request offered at the end of a reset was accepted at edge %0d after release, expected edge 4",
                     pc_first_cycle - release_cycle + 1));
    note($sformatf("first beat taken %.1f ns after the reset ended", rpt_accept_time - release_time));
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Background precoder load: one full subband every 1,000 cycles
  bit background_reads = 1'b0;

  initial begin
    int next_start;
    int s;
    int slot;
    s = 0;
    next_start = 1000;
    forever begin
      clk_step();
      if (background_reads && cycle >= next_start && !pc_busy) begin
        pc_read_subband(s, slot);
        s = (s + 1) % 16;
        next_start += 1000;
      end
    end
  end

  // Workload
  task automatic workload_figure();
    int finals [$];
    int first_final;
    int last_final;
    int commits_in_window [16];
    int extra;
    int interval;
    int rebuild_subband;

    // Final commits of the reports
    for (int k = 0; k < commit_log_sample.size(); k++)
      if (commit_log_subband[k] == 15)
        finals.push_back(commit_log_sample[k]);
    if (reports_sent < 17 || finals.size() < reports_sent)
      fail($sformatf("workload: %0d reports and %0d commits of subband 15", reports_sent,
                     finals.size()));
    first_final = finals[finals.size() - reports_sent];
    last_final = finals[finals.size() - 1];
    interval = (last_final - first_final) / (reports_sent - 1);

    // Count-limit rebuild inside the window
    for (int s = 0; s < 16; s++)
      commits_in_window[s] = 0;
    for (int k = 0; k < commit_log_sample.size(); k++)
      if (commit_log_sample[k] > first_final && commit_log_sample[k] <= last_final)
        commits_in_window[commit_log_subband[k]]++;
    extra = 0;
    rebuild_subband = -1;
    for (int s = 0; s < 16; s++) begin
      if (commits_in_window[s] < reports_sent - 1)
        fail($sformatf("workload: subband %0d committed %0d times in the window of %0d reports",
                       s, commits_in_window[s], reports_sent - 1));
      if (commits_in_window[s] > reports_sent - 1) begin
        extra += commits_in_window[s] - (reports_sent - 1);
        rebuild_subband = s;
      end
    end
    if (extra != 1 || rebuild_subband != 2)
      fail($sformatf("workload: expected exactly one count-limit rebuild (subband 2) in the window, saw %0d extra commits (last on subband %0d)",
                     extra, rebuild_subband));
    note($sformatf("workload: %0d reports, final commits at cycles %0d to %0d, rebuild of subband %0d inside",
                   reports_sent, first_final, last_final, rebuild_subband));
    $display("FIGURE report_cycles %0d", interval);
  endtask

  // Joins, reports and leaves with both checks
  // Precoder against the updater
  // Sessions alternate between a subband whose active copy sits in the macro
  // that the updater writes and the subband being updated, whose flip must
  // wait for the session.
  bit hammer = 1'b0;
  int hammer_sessions = 0;
  int hammer_conflicts = 0;

  function automatic int updating_subband();
    if (commit_log_subband.size() == 0)
      return 0;
    return (commit_log_subband[commit_log_subband.size() - 1] + 1) % 16;
  endfunction

  function automatic int conflict_subband(input int u);
    int best;
    best = u ^ 4;
    for (int t = u % 4; t < 16; t += 4)
      if (t != u && commit_count[t] % 2 != commit_count[u] % 2)
        best = t;
    return best;
  endfunction

  // One-request sessions on the last word that an update writes, the row
  // and column group of the highest user, so that flips fall between them.
  // They alternate with reads of a subband in the macro of the new copy,
  // which keeps the update's last write waiting in the queue.
  int single_read_flips = 0;

  task automatic pc_word_reads(input int s, input int t, input int count);
    int highest;
    int waited;
    highest = 0;
    for (int u = 0; u < 16; u++)
      if (user_mask[u])
        highest = u;
    clk_align();
    pc_req_valid = 1'b1;
    pc_req_row = highest[3:0];
    pc_req_col = highest[3:2];
    pc_req_last = 1'b1;
    for (int k = 0; k < count; k++) begin
      pc_req_subband = (k % 2) ? t[3:0] : s[3:0];
      waited = 0;
      do begin
        clk_step();
        waited++;
        if (waited > 100000)
          fail("precoder request not accepted within 100000 cycles");
      end while (!pc_accepted);
    end
    pc_req_valid = 1'b0;
    pc_req_last = 1'b0;
    clk_wait(PC_LATENCY + 1);
  endtask

  initial begin
    int slot;
    int u;
    int t;
    int flips_before;
    forever begin
      clk_step();
      if (hammer && !pc_busy) begin
        pc_acquire();
        u = updating_subband();
        t = conflict_subband(u);
        if (commit_count[t] % 2 != commit_count[u] % 2)
          hammer_conflicts++;
        pc_session(t, slot);
        pc_session(u, slot);
        hammer_sessions += 2;
        u = updating_subband();
        flips_before = commit_count[u];
        pc_word_reads(u, conflict_subband(u), 128);
        single_read_flips += commit_count[u] - flips_before;
        pc_busy = 1'b0;
        clk_wait(32);
      end
    end
  end

  task automatic precoder_summary();
    hammer = 1'b0;
    while (pc_busy)
      clk_step();
    if (hammer_conflicts == 0)
      fail("precoder: no session ever shared a macro with the copy being written");
    if (flips_after_session == 0)
      fail("precoder: no flip ever followed a session on its subband");
    if (single_read_flips == 0)
      fail("precoder: no flip fell between one-request reads of the last word");
    note($sformatf("precoder: %0d sessions, %0d on the macro being written, %0d flips right after a session, %0d flips between reads of the last word",
                   hammer_sessions, hammer_conflicts, flips_after_session, single_read_flips));
    note($sformatf("precoder: %0d sessions and %0d words compared with other reads of the same copy",
                   session_checks, word_checks));
  endtask

  //--------------------------------------------------------------------------
  // Reset runs
  //--------------------------------------------------------------------------

  // Programs every LAMBDA_s with a value of its own
  task automatic configure_lambdas(input int base);
    for (int s = 0; s < 16; s++)
      apb_write(ADDR_LAMBDA + 12'(4 * s), base + 16 * s, 1'b0);
  endtask

  task automatic join_users(input int first, input int count);
    for (int u = first; u < first + count; u++) begin
      build_channel(4096, 16383);
      send_message(KIND_JOIN, u, -1);
    end
  endtask

  task automatic check_all_direct();
    int slot;
    for (int s = 0; s < 16; s++) begin
      pc_read_subband(s, slot);
      check_direct(s, slot, user_mask & 32'hFFFF);
    end
  endtask

  // Core reset alone, in the middle of a report
  task automatic test_reset_core();
    real release_time;
    int release_cycle;
    int slot;

    configure_lambdas(32'h200);
    apb_write(ADDR_CTRL, 32'h1F, 1'b0);
    wait_idle();
    join_users(0, 4);
    wait_idle();
    check_all_direct();

    // A flag that only the core copy forgets
    offer_beat(1'b1, 1'b1, 128'h1_0000_0000, 1'b1);
    rpt_idle();
    wait_idle();
    apb_read_check(ADDR_STATUS, 32'h01, 32'h1F, 1'b0);
    if (sts_irq !== 1'b1)
      fail("sts_irq low with HEADER_ERROR set and enabled");

    // Cut a report at beat 61, with precoder requests in flight
    build_channel(4096, 16383);
    send_message(KIND_REPORT, 1, 61);
    pc_acquire();
    pc_req_valid = 1'b1;
    pc_req_subband = 4'd3;
    pc_req_row = 4'd1;
    pc_req_col = 2'd0;
    pc_req_last = 1'b0;
    clk_wait(2);
    core_reset_assert(1'b0);
    rpt_valid = 1'b1;
    rpt_first = 1'b0;
    rpt_last = 1'b0;
    rpt_data = channel_beat(61);
    pc_first_armed = 1'b1;
    core_reset_release();
    release_time = $realtime;
    release_cycle = cycle;
    zero_responses = 1'b1;

    // Beat, request and APB access from the first cycle after release
    fork
      apb_read_check(ADDR_ID, 32'h4749_5501, 32'hFFFF_FFFF, 1'b0);
      check_held_after_reset(release_time, release_cycle, 1'b1);
    join
    rpt_idle();
    pc_req_last = 1'b1;
    do
      clk_step();
    while (!pc_accepted);
    pc_req_valid = 1'b0;
    pc_req_last = 1'b0;
    pc_busy = 1'b0;

    // The rest of the cut message is taken and dropped without a flag
    for (int index = 62; index <= 128; index++)
      offer_beat(1'b0, index == 128, channel_beat(index), 1'b0);
    rpt_idle();
    wait_idle();
    apb_read_check(ADDR_STATUS, 32'h01, 32'h1F, 1'b0);
    if (sts_irq !== 1'b0)
      fail("sts_irq high after rst_n, although the core copy of the flags was cleared");

    // Every user is gone
    for (int s = 0; s < 16; s++) begin
      pc_read_subband(s, slot);
      check_direct(s, slot, 0);
    end

    // A fresh join is taken
    join_users(5, 1);
    wait_idle();
    zero_responses = 1'b0;
    check_all_direct();
  endtask

  // Two flag events in consecutive cycles
  // Back-to-back undecodable headers raise HEADER_ERROR in two adjacent clk
  // cycles, and STATUS must still show it at every phase of pclk.
  task automatic flag_bursts();
    logic [31:0] status;
    apb_write(ADDR_CTRL, 32'h1F, 1'b0);
    for (int round = 0; round < 8; round++) begin
      apb_write(ADDR_STATUS, 32'h1F, 1'b0);
      wait_idle();
      apb_read_check(ADDR_STATUS, 32'h0, 32'h3F, 1'b0);
      clk_wait(round);
      offer_beat(1'b1, 1'b1, 128'h1_0000_0000, 1'b1);
      offer_beat(1'b1, 1'b1, 128'h2_0000_0000, 1'b1);
      rpt_idle();
      wait_idle();
      apb_read(ADDR_STATUS, status);
      if (status[4:0] != 5'h01 || sts_irq !== 1'b1)
        fail($sformatf("two header errors in adjacent cycles left STATUS 0x%02x and sts_irq %b",
                       status[4:0], sts_irq));
    end
  endtask

  // Configuration changes while a rebuild runs
  // A new CHEXP_s or LAMBDA_s that arrives during a rebuild of s must queue a
  // second rebuild, and the first must not mix the two values.
  task automatic test_config_change();
    int slot;
    int s;
    int during_rebuild;
    during_rebuild = 0;
    configure_lambdas(32'h180);
    wait_idle();
    join_users(0, 10);
    wait_idle();
    check_all_direct();
    for (int round = 0; round < 6; round++) begin
      s = 2 * round + 1;
      apb_write(ADDR_CHEXP + 12'(4 * s), 32'h01, 1'b0);
      clk_wait(60 + 300 * round);

      // The second value cannot reach the core within 30 cycles of the start
      // of its write, so busy then means that the first rebuild still runs.
      fork
        if (round % 2 == 0)
          apb_write(ADDR_CHEXP + 12'(4 * s), 32'h00, 1'b0);
        else
          apb_write(ADDR_LAMBDA + 12'(4 * s), 32'h0400, 1'b0);
        begin
          clk_wait(30);
          if (sts_busy)
            during_rebuild++;
        end
      join
      wait_idle();
      pc_read_subband(s, slot);
      check_direct(s, slot, user_mask & 32'hFFFF);
    end
    if (during_rebuild < 4)
      fail($sformatf("config_change: only %0d of 6 changes reached the core while the block was busy",
                     during_rebuild));
    note($sformatf("config_change: %0d of 6 changes arrived during a rebuild, worst relative error %.3e",
                   during_rebuild, worst_error));
  endtask

  // Reset values, stored bits and refusals of the register map
  task automatic register_walk();
    wait_idle();
    apb_read_check(ADDR_ID, 32'h4749_5501, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(ADDR_FLOOR, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(ADDR_LIMIT, 32'h100, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(ADDR_LAMBDA + 12'd60, 32'h100, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(ADDR_CHEXP + 12'd60, 32'h0, 32'hFFFF_FFFF, 1'b0);

    apb_write(ADDR_ID, 32'h0, 1'b0);
    apb_read_check(ADDR_ID, 32'h4749_5501, 32'hFFFF_FFFF, 1'b0);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(ADDR_CTRL, 32'hFF, 32'hFFFF_FFFF, 1'b0);
    apb_write(ADDR_FLOOR, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(ADDR_FLOOR, 32'hFFFF, 32'hFFFF_FFFF, 1'b0);
    apb_write(ADDR_LIMIT, 32'h000F, 1'b1);
    apb_write(ADDR_LIMIT, 32'hFFFF_0010, 1'b0);
    apb_read_check(ADDR_LIMIT, 32'h10, 32'hFFFF_FFFF, 1'b0);
    apb_write(ADDR_LAMBDA + 12'd8, 32'hFFFF_0000, 1'b1);
    apb_read_check(ADDR_LAMBDA + 12'd8, 32'h100, 32'hFFFF_FFFF, 1'b0);
    apb_write(ADDR_CHEXP + 12'd8, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(ADDR_CHEXP + 12'd8, 32'h3F, 32'hFFFF_FFFF, 1'b0);
    apb_write(ADDR_CHEXP + 12'd8 + 12'd2, 32'h0, 1'b0);
    apb_read_check(ADDR_CHEXP + 12'd8, 32'h0, 32'hFFFF_FFFF, 1'b0);

    // Unmapped addresses
    apb_read_check(12'h014, 32'h0, 32'hFFFF_FFFF, 1'b1);
    apb_read_check(12'h0FC, 32'h0, 32'hFFFF_FFFF, 1'b1);
    apb_read_check(12'h1C0, 32'h0, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h200, 32'h1234, 1'b1);
    apb_write(12'hFFC, 32'h1234, 1'b1);

    // Back to the reset values
    apb_write(ADDR_CTRL, 32'h0, 1'b0);
    apb_write(ADDR_FLOOR, 32'h0, 1'b0);
    apb_write(ADDR_LIMIT, 32'h100, 1'b0);
    wait_idle();
  endtask

  // APB reset alone, during a configuration write, while a report streams in
  task automatic test_reset_apb();
    logic [31:0] value;
    bit error;
    int slot;

    register_walk();
    configure_lambdas(32'h400);
    apb_write(ADDR_CTRL, 32'h1F, 1'b0);
    wait_idle();
    join_users(0, 3);
    wait_idle();

    // A flag that both copies must forget
    offer_beat(1'b1, 1'b1, 128'h1_0000_0000, 1'b1);
    rpt_idle();
    wait_idle();
    if (sts_irq !== 1'b1)
      fail("sts_irq low with HEADER_ERROR set and enabled");

    // APB reset in the access phase of a configuration write, while a
    // report streams in and the precoder reads
    build_channel(4096, 16383);
    fork
      send_message(KIND_REPORT, 2, -1);
      begin
        clk_wait(50);
        while (apb_busy)
          @(posedge pclk);
        apb_busy = 1'b1;
        @(posedge pclk);
        #(APB_DRIVE_NS);
        apb_setup(1'b1, ADDR_LAMBDA + 12'd28, 32'h1234);
        @(posedge pclk);
        #(APB_DRIVE_NS);
        apb_penable = 1'b1;
        #0.6;
        presetn = 1'b0;
        shadow_reset();
        pc_ready_held = 1'b1;
        #0.001;
        if (apb_pready !== 1'b0)
          fail("apb_pready still high after presetn fell in an access phase");
        apb_psel = 1'b0;
        apb_penable = 1'b0;

        // The core sees the APB reset within 3 cycles
        repeat (3)
          @(posedge clk);
        @(negedge clk);
        if (rpt_ready !== 1'b0)
          fail("rpt_ready still high 3 clk cycles after presetn fell");
        apb_reset_release();

        // Write started in the first pclk cycle after release
        apb_setup(1'b1, ADDR_LAMBDA + 12'd36, 32'h0345);
        apb_complete(value, error);
        if (error)
          fail("the APB write in the first cycle after presetn rose was refused");
        shadow_write(ADDR_LAMBDA + 12'd36, 32'h0345);
        apb_busy = 1'b0;
      end
      begin
        wait (presetn === 1'b0);
        pc_read_subband(4, slot);
        pc_read_subband(4, slot);
      end
    join
    wait_idle();
    pc_ready_held = 1'b0;
    apb_read_check(ADDR_LAMBDA + 12'd36, 32'h0345, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(ADDR_LAMBDA + 12'd28, 32'h0100, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(ADDR_STATUS, 32'h0, 32'h3F, 1'b0);

    // The core copy of the flags was cleared as well
    apb_write(ADDR_CTRL, 32'h1F, 1'b0);
    wait_idle();
    if (sts_irq !== 1'b0)
      fail("sts_irq high after presetn, although both copies of the flags were cleared");

    // Users stay, now with the reset values of LAMBDA but the one written
    check_all_direct();
  endtask

  // Both resets at one instant, in the middle of a report
  task automatic test_reset_both();
    logic [31:0] value;
    bit error;
    real release_time;

    configure_lambdas(32'h300);
    wait_idle();
    join_users(0, 2);
    wait_idle();

    build_channel(4096, 16383);
    send_message(KIND_REPORT, 0, 90);
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    core_reset_assert(1'b1);

    // A header from the first cycle after rst_n, a write from the first
    // cycle after presetn
    build_channel(4096, 16383);
    rpt_valid = 1'b1;
    rpt_first = 1'b1;
    rpt_last = 1'b0;
    rpt_data = header_word(KIND_JOIN, 7);
    fork
      begin
        core_reset_release();
        release_time = $realtime;
        check_held_after_reset(release_time, cycle, 1'b0);
        track_beat(1'b1, 1'b0, header_word(KIND_JOIN, 7));
        for (int index = 1; index <= 128; index++)
          offer_beat(1'b0, index == 128, channel_beat(index), 1'b1);
        rpt_idle();
      end
      begin
        #(8.0 * PCLK_HALF_NS - 0.001);
        presetn = 1'b1;
        apb_setup(1'b1, ADDR_LAMBDA + 12'd20, 32'h0222);
        apb_complete(value, error);
        if (error)
          fail("the APB write in the first cycle after presetn rose was refused");
        shadow_write(ADDR_LAMBDA + 12'd20, 32'h0222);
        apb_busy = 1'b0;
      end
    join
    wait_idle();
    apb_read_check(ADDR_LAMBDA + 12'd20, 32'h0222, 32'hFFFF_FFFF, 1'b0);
    check_all_direct();
  endtask

  // Resets cut a configuration transfer at every offset
  // Each step writes a new LAMBDA_s and resets some clk cycles after the
  // write completes. A user with a weak channel makes A_jj close to
  // 1 / lambda_s, so the check shows which value the core ended with.
  task automatic test_reset_sweep();
    int offsets;
    int start_cycle;
    logic [31:0] value;
    int kind;
    int s;
    int slot;

    // Length of one transfer, from the end of the write until CFG_PENDING
    // reads clear, rounded up by the polling
    wait_idle();
    apb_write(ADDR_LAMBDA, 32'h0180, 1'b0);
    start_cycle = cycle;
    do
      apb_read(ADDR_STATUS, value);
    while (value[CFG_PENDING]);
    offsets = cycle - start_cycle + 4;
    note($sformatf("reset_sweep: a transfer takes at most %0d cycles, offsets 0 to %0d",
                   cycle - start_cycle, offsets - 1));
    wait_idle();
    for (int step = 0; step < 3 * offsets; step++) begin
      kind = step % 3;
      s = (step / 3) % 16;
      if (user_mask == 0) begin
        build_channel(1, 8);
        send_message(KIND_JOIN, 0, -1);
        wait_idle();
      end

      apb_write(ADDR_LAMBDA + 12'(4 * s), 32'h200 + 32'h40 * (step % 7), 1'b0);
      clk_wait(step / 3);
      if (kind == 0) begin
        core_reset_assert(1'b0);
        core_reset_release();
      end
      else if (kind == 1) begin
        @(posedge clk);
        #(period_ns * 0.37);
        presetn = 1'b0;
        shadow_reset();
        apb_reset_release();
      end
      else begin
        core_reset_assert(1'b1);
        fork
          core_reset_release();
          apb_reset_release();
        join
      end
      clk_step();
      wait_idle();

      if (user_mask == 0) begin
        build_channel(1, 8);
        send_message(KIND_JOIN, 0, -1);
        wait_idle();
      end
      pc_read_subband(s, slot);
      check_direct(s, slot, user_mask & 32'hFFFF);
    end
    note($sformatf("reset_sweep: %0d resets, worst relative error %.3e", 3 * offsets, worst_error));
  endtask

  //--------------------------------------------------------------------------
  // Runs at the limits of the number range
  //--------------------------------------------------------------------------

  // These runs go on after a check that misses the direct inverse and fail at
  // the end, so one run reports every subband. Bit-exact differences from the
  // model still fail at once.
  bit  range_run = 1'b0;
  int  range_misses = 0;
  real range_worst = 0.0;

  task automatic direct_miss(input string reason, input real ratio);
    if (!range_run)
      fail(reason);
    note({"direct-inverse miss: ", reason});
    range_misses++;
    if (ratio > range_worst)
      range_worst = ratio;
  endtask

  task automatic test_range(input string name);
    range_run = 1'b1;
    run_stream(name);
    note($sformatf("%s: worst relative error against the direct inverse %.3e (allowed %.3e)",
                   name, worst_error, worst_allowed));
    if (range_misses != 0)
      fail($sformatf("%0d of %0d checks outside the tolerance of the direct inverse, worst %.3e times the tolerance",
                     range_misses, checks_done, range_worst));
  endtask

  //--------------------------------------------------------------------------
  // Flips behind a held write
  //--------------------------------------------------------------------------

  // With one user, every subband's update writes a single word, row 0 group 0.
  // Reads of subband 0's new copy in every cycle keep subband 4's write in the
  // queue, because the precoder wins the macro, so subband 4 must not flip.
  // Subband 5's write, to the other macro of the same pair, waits behind it.
  // Subband 5's word is then read in every cycle around its flip, and a later
  // session of the same copy must agree with each of those reads.
  int held_cycles = 0;
  int held_reads_after_flip = 0;

  task automatic pc_single_reads(input int s, input int count);
    clk_align();
    pc_req_valid = 1'b1;
    pc_req_subband = s[3:0];
    pc_req_row = 4'd0;
    pc_req_col = 2'd0;
    pc_req_last = 1'b1;
    for (int k = 0; k < count; k++) begin
      clk_step();
      if (!pc_accepted)
        fail("a one-request session was refused");
    end
    pc_req_valid = 1'b0;
    pc_req_last = 1'b0;
  endtask

  task automatic flip_after_held_write();
    int commits_before [16];
    int slot;
    int waited;
    bit sent;

    for (int s = 0; s < 16; s++)
      commits_before[s] = commit_count[s];
    if (user_mask != 0 || commit_count[0] % 2 != 0 || commit_count[4] % 2 != 0)
      fail("the held-write phase needs the reset state");
    pc_acquire();
    build_channel(4096, 16383);
    sent = 1'b0;
    fork
      begin
        send_message(KIND_JOIN, 0, -1);
        sent = 1'b1;
      end
    join_none

    // Hold subband 4's write with reads of subband 0's new copy
    waited = 0;
    while (commit_count[0] == commits_before[0]) begin
      clk_step();
      if (++waited > 20000)
        fail("subband 0 did not commit the join");
    end
    while (commit_count[3] == commits_before[3] || held_cycles < 1000) begin
      pc_single_reads(0, 1);
      held_cycles++;
      if (commit_count[4] != commits_before[4])
        fail("subband 4 flipped while the precoder held its write in the queue");
      if (held_cycles > 20000)
        fail("subband 3 did not commit the join");
    end

    // Subband 5's word in every cycle around its flip
    waited = 0;
    while (commit_count[5] == commits_before[5] || waited < 16) begin
      pc_single_reads(5, 1);
      if (commit_count[5] != commits_before[5])
        held_reads_after_flip++;
      if (++waited > 1000)
        fail("subband 5 did not commit after the held write was released");
    end
    pc_busy = 1'b0;
    while (!sent)
      clk_step();
    wait_idle();
    pc_read_subband(5, slot);
    check_direct(5, slot, user_mask & 32'hFFFF);
    note($sformatf("held write: subband 4 held for %0d cycles, %0d reads of subband 5 after its flip",
                   held_cycles, held_reads_after_flip));

    // Back to the reset state, with an even number of flips on every subband
    send_message(KIND_LEAVE, 0, -1);
    wait_idle();
    core_reset_assert(1'b0);
    core_reset_release();
    clk_wait(4);
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  initial begin
    for (int s = 0; s < 16; s++) begin
      commit_count[s] = 0;
      steps_since_clear[s] = 0;
      kappa_seen[s] = 0.0;
    end
    for (int k = 0; k < SESSION_SLOTS; k++) begin
      sessions[k].requests = 0;
      sessions[k].responses = 0;
      sessions[k].closed = 1'b1;
      sessions[k].subband = -1;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    void'(random32());
    void'($value$plusargs("limit=%d", run_limit_cycles));
    $display("giu_tb: test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);

    initial_reset();
    case (test_name)
      "workload": begin
        background_reads = 1'b1;
        stream_name = "workload";
      end
      "join_leave": begin
        beat_gaps = 1'b1;
        stream_name = "join_leave";
      end
      "precoder": begin
        flip_after_held_write();
        hammer = 1'b1;
        stream_name = "join_leave";
      end
      "rebuild", "errors": begin
        beat_gaps = 1'b1;
        stream_name = test_name;
      end
      "reset_core":  test_reset_core();
      "reset_apb":   test_reset_apb();
      "reset_both":  test_reset_both();
      "reset_sweep": test_reset_sweep();
      "config_change": test_config_change();
      "strong_weak": test_range("strong_weak");
      "equal_rebuild": test_range("equal_rebuild");
      default:       fail({"unknown test ", test_name});
    endcase

    // Command streams
    if (stream_name != "") begin
      run_stream(stream_name);
      if (test_name == "workload")
        workload_figure();
      if (test_name == "precoder")
        precoder_summary();
      if (test_name == "errors")
        flag_bursts();
      note($sformatf("worst relative error against the direct inverse %.3e (allowed %.3e)",
                     worst_error, worst_allowed));
    end

    clk_wait(8);
    note($sformatf("%0d cycles, %0d commits, %0d sessions", cycle, commit_total, session_count));
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
