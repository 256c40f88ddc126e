--- a/rtl/giu_apb.v
+++ b/rtl/giu_apb.v
@@ -323,7 +323,7 @@
     end
   end
 
-  assign config_pending = start_pending | resending | end_in_flight | ~link_idle
+  assign config_pending = start_pending | resending | end_in_flight | ~link_idle | core_need_sync
                         | (dirty != {ITEMS{1'b0}}) | (clear_pending != 5'd0);
 
   // Core side of the configuration link
@@ -355,13 +355,18 @@
   );
 
   // Capture, hold four cycles, then apply and acknowledge
+  // A core reset drops the item in hand without an acknowledge, so the item is taken again
+  // after the release. Only an APB reset, which also clears config_request, moves the ack.
   assign apply = item_pending & (item_age == 2'd3);
 
   always @(posedge clk) begin
-    if (!core_rst_n || !apb_running) begin
+    if (!apb_running) begin
       config_ack <= config_request_sync;
       item_pending <= 1'b0;
       item_age <= 2'd0;
+    end else if (!core_rst_n) begin
+      item_pending <= 1'b0;
+      item_age <= 2'd0;
     end else if (item_pending) begin
       item_age <= item_age + 2'd1;
       if (apply) begin
--- a/rtl/giu_drift.v
+++ b/rtl/giu_drift.v
@@ -48,11 +48,26 @@
     .gclk    (count_clk)
   );
 
+  // Phase of subband s, (s x LIMIT) >> 4
+  // Bits 15:12 of s x LIMIT are target[s][11:8], so the carry into bits 19:16 needs only s x LIMIT[15:12]
+  // and a 4-bit compare, where a 20-bit product would be too deep for the clock. That register is a cycle
+  // old, so after a new limit the top bits are right from the second count edge, one edge before the
+  // first match of the new phase.
+  function [15:0] phase_target(input [3:0] factor, input [15:0] limit, input [3:0] product_bits);
+    reg [15:0] product;
+    reg [7:0]  top;
+    begin
+      product = limit * {12'd0, factor};
+      top = factor * limit[15:12];
+      phase_target = {top[7:4] + {3'd0, product_bits < top[3:0]}, product[15:4]};
+    end
+  endfunction
+
   // Events are at least sixteen cycles apart, so the next phase and its matches are
   // precomputed a cycle or two ahead instead of sitting behind the increment.
   always @(posedge count_clk) begin
     for (s = 0; s < 16; s = s + 1)
-      target[s] <= (cfg_limit * s[15:0]) >> 4;
+      target[s] <= phase_target(s[3:0], cfg_limit, target[s][11:8]);
     phase_next <= (phase_plus == cfg_limit) ? 16'd0 : phase_plus;
     for (s = 0; s < 16; s = s + 1)
       match_next[s] <= (phase_next == target[s]);
--- a/rtl/giu_reduce.v
+++ b/rtl/giu_reduce.v
@@ -416,6 +416,13 @@
   wire signed [11:0] shift_d_alt = offset_dq - $signed({6'd0, length_q});
   wire signed [11:0] shift_q_alt = 12'sd46 - $signed({6'd0, length_q});
 
+  // A zero q takes no part in Sc, so it always takes the d side. Every other q chooses as before.
+  // The choice for a q that is not zero is kept as nets of its own, so that a functional ECO can take
+  // it from the layout as it stands and add the zero q after it.
+  (* keep *) wire signed [11:0] shift_d_turn = ($signed({6'd0, length_q}) > turn) ? shift_d_alt : limit_d;
+  (* keep *) wire signed [11:0] shift_q_turn = ($signed({6'd0, length_q}) > turn) ? shift_q_alt : limit_q;
+  wire q_zero = q_value == 40'sd0;
+
   reg               p1_valid;
   reg signed [11:0] shift_d;
   reg signed [11:0] shift_q;
@@ -439,8 +446,8 @@
   end
 
   always @(posedge p1_clk) begin
-    shift_d <= ($signed({6'd0, length_q}) > turn) ? shift_d_alt : limit_d;
-    shift_q <= ($signed({6'd0, length_q}) > turn) ? shift_q_alt : limit_q;
+    shift_d <= q_zero ? limit_d : shift_d_turn;
+    shift_q <= q_zero ? limit_q : shift_q_turn;
     p1_q    <= q_value;
     p1_draw <= piv_draw;
   end
--- a/rtl/giu_seq.v
+++ b/rtl/giu_seq.v
@@ -838,9 +838,11 @@
       end
 
       quiet    <= (wr_valid || set_y_valid) ? 3'd0 : ((quiet == 3'd7) ? quiet : quiet + 3'd1);
+
+      // pass_discard and flip_valid cover the cycle before rb_pending and flip_pending take them
       sts_busy <= evt_valid || ev_active || rb_active || (rb_pending != 16'd0) || g_busy || t_valid ||
-                  h_valid || u_active || c_valid || (flip_pending != 16'd0) || (wr_inflight != 4'd0) ||
-                  (wr_pending != 16'd0);
+                  h_valid || u_active || pass_discard || c_valid || flip_valid || (flip_pending != 16'd0) ||
+                  (wr_inflight != 4'd0) || (wr_pending != 16'd0);
     end
   end
 
--- a/constraints/giu_common.sdc
+++ b/constraints/giu_common.sdc
@@ -4,9 +4,6 @@
 source /opt/signoff/sdc.tcl
 
 set test_mode_on [expr {$giu_mode ne "func"}]
-if {![info exists scan_en_free]} {
-  set scan_en_free 0
-}
 
 # Clocks
 if {$test_mode_on} {
@@ -36,22 +33,15 @@ set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fak
 if {$giu_mode eq "func"} {
   # Functional mode: test_mode low selects pclk for the APB domain in the clock mux.
   set_case_analysis 0 [get_ports test_mode]
-  if {!$scan_en_free} {
-    # Functional mode: scan_en low keeps every scan flop on its data input.
-    set_case_analysis 0 [get_ports scan_en]
-  }
-} elseif {$giu_mode eq "shift"} {
-  # Shift mode: test_mode high puts the APB domain on clk and bypasses the reset synchronizers.
-  set_case_analysis 1 [get_ports test_mode]
-  # Shift mode: scan_en high selects the scan input of every flop and opens every clock gate.
-  set_case_analysis 1 [get_ports scan_en]
 } else {
-  # Capture mode: test_mode high puts the APB domain on clk and bypasses the reset synchronizers.
+  # Test modes: test_mode high puts the APB domain on clk and bypasses the reset synchronizers.
   set_case_analysis 1 [get_ports test_mode]
-  # Capture mode: scan_en low lets each flop take its functional input for one clock.
-  set_case_analysis 0 [get_ports scan_en]
 }
 
+# scan_en is left free in every mode, so that its budget and its buffer tree to every scan flop and
+# clock gate are timed. In func it is tied low but keeps its bound. A held level would also stop the
+# timer's clock at every gate in shift, whose arc to the gated clock is conditioned on SE.
+
 # Port drivers and loads
 if {![info exists giu_views]} {
   set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
--- a/tb/giu_tb.sv
+++ b/tb/giu_tb.sv
@@ -2591,6 +2591,560 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Runs started again
+  //--------------------------------------------------------------------------
+
+  // Both domains from reset, as at the start of a run, for checks that
+  // follow a run's own
+  task automatic restart_run();
+    note("the run's own checks passed, both domains reset again");
+    initial_reset();
+    user_mask = 0;
+    message_abandon();
+    wait_idle();
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Update-count phases
+  //--------------------------------------------------------------------------
+
+  // Leaves of inactive users are counted and do no work, so every commit
+  // that follows them is a count-limit rebuild. They are sent in stretches
+  // that end at each count where the rule puts a subband due, and the commits
+  // of each stretch are compared with the rule once the block is idle.
+  int phase_commits [16];
+
+  function automatic int floor_div(input int value, input int divisor);
+    return (value >= 0) ? value / divisor : -((divisor - 1 - value) / divisor);
+  endfunction
+
+  function automatic int due_phase(input int s, input int limit);
+    return (s * limit) >> 4;
+  endfunction
+
+  // Counts in first to last at which subband s falls due
+  function automatic int due_times(input int s, input int limit, input int first, input int last);
+    return floor_div(last - due_phase(s, limit), limit) - floor_div(first - 1 - due_phase(s, limit), limit);
+  endfunction
+
+  task automatic send_idle_leaves(input int count);
+    for (int k = 0; k < count; k++)
+      send_message(KIND_LEAVE, 2 + k % 14, -1);
+  endtask
+
+  task automatic phase_stretch_check(input int limit, input int first, input int last);
+    string wrong;
+    int expected;
+    int seen;
+    wrong = "";
+    for (int s = 0; s < 16; s++) begin
+      expected = due_times(s, limit, first, last);
+      seen = commit_count[s] - phase_commits[s];
+      if (seen != expected)
+        wrong = {wrong, $sformatf(" subband %0d rebuilt %0d time(s), expected %0d (due at counts %0d + n x %0d);",
+                                  s, seen, expected, due_phase(s, limit), limit)};
+      phase_commits[s] = commit_count[s];
+    end
+    if (wrong != "")
+      fail($sformatf("update count at LIMIT %0d, counts %0d to %0d:%s subband s falls due when the count modulo LIMIT equals (s x LIMIT) >> 4",
+                     limit, first, last, wrong));
+  endtask
+
+  task automatic count_phases(input int limit, input int events);
+    int count;
+    int next;
+    int phase;
+    int due;
+    apb_write(ADDR_LIMIT, limit, 1'b0);
+    wait_idle();
+    for (int s = 0; s < 16; s++)
+      phase_commits[s] = commit_count[s];
+    count = 0;
+    while (count < events) begin
+      next = events + 1;
+      for (int s = 0; s < 16; s++) begin
+        phase = due_phase(s, limit);
+        due = (phase > count) ? phase : phase + limit * ((count - phase) / limit + 1);
+        if (due < next)
+          next = due;
+      end
+      if (next > events)
+        next = events;
+      else if (next - 1 > count) begin
+        send_idle_leaves(next - 1 - count);
+        wait_idle();
+        phase_stretch_check(limit, count + 1, next - 1);
+        count = next - 1;
+      end
+      send_idle_leaves(next - count);
+      wait_idle();
+      phase_stretch_check(limit, count + 1, next);
+      count = next;
+    end
+    note($sformatf("count phases: LIMIT %0d, %0d events", limit, events));
+  endtask
+
+  // A whole period of LIMIT = 5000 puts s x LIMIT above 16 bits for
+  // subbands 14 and 15, and LIMIT = 65535 needs a 20-bit product for every
+  // subband to stay apart at count 4095.
+  task automatic test_count_phases();
+    restart_run();
+    join_users(0, 2);
+    wait_idle();
+    count_phases(5000, 5000);
+    count_phases(65535, 4096);
+  endtask
+
+  //--------------------------------------------------------------------------
+  // sts_busy until every result is visible
+  //--------------------------------------------------------------------------
+
+  // Follows sts_busy from the cycle after a message's last beat was taken.
+  // At the first sample at which it is low again, every subband must have
+  // committed as often as the message makes it.
+  task automatic busy_covers(input int expected [16], input string what);
+    int  seen [16];
+    bit  risen;
+    int  waited;
+    int  fall_cycle;
+    int  low_cycles;
+    int  last_commit;
+    bit  complete;
+    string missing;
+
+    for (int s = 0; s < 16; s++)
+      seen[s] = 0;
+    risen = 1'b0;
+    waited = 0;
+    forever begin
+      @(negedge clk);
+      if (sts_commit === 1'b1)
+        seen[sts_commit_subband]++;
+      if (sts_busy === 1'b1)
+        risen = 1'b1;
+      else if (risen)
+        break;
+      else if (waited > 4)
+        fail($sformatf("sts_busy did not rise within 4 cycles of %s", what));
+      if (++waited > 200000)
+        fail($sformatf("sts_busy did not fall within 200000 cycles of %s", what));
+    end
+
+    fall_cycle = cycle;
+    missing = "";
+    for (int s = 0; s < 16; s++)
+      if (seen[s] < expected[s])
+        missing = {missing, $sformatf(" %0d", s)};
+    if (missing == "")
+      return;
+
+    // How long the block went on after the fall
+    low_cycles = 1;
+    last_commit = -1;
+    waited = 0;
+    complete = 1'b0;
+    while (!complete && waited < 100000) begin
+      @(negedge clk);
+      waited++;
+      if (sts_busy !== 1'b1 && last_commit < 0)
+        low_cycles++;
+      if (sts_commit === 1'b1) begin
+        seen[sts_commit_subband]++;
+        last_commit = cycle;
+      end
+      complete = 1'b1;
+      for (int s = 0; s < 16; s++)
+        if (seen[s] < expected[s])
+          complete = 1'b0;
+    end
+    fail($sformatf("sts_busy fell at cycle %0d after %s, before subband(s)%s committed (low for %0d cycle(s) before the last commit at cycle %0d); sts_busy must stay high while a pass or rebuild is in flight or pending, so that every result of the message is visible once it has fallen",
+                   fall_cycle, what, missing, low_cycles, last_commit));
+  endtask
+
+  // Commits since a snapshot against the expected count
+  task automatic commits_exact(input int snapshot [16], input int expected [16], input string what);
+    for (int s = 0; s < 16; s++)
+      if (commit_count[s] - snapshot[s] != expected[s])
+        fail($sformatf("subband %0d committed %0d times after %s, expected %0d",
+                       s, commit_count[s] - snapshot[s], what, expected[s]));
+  endtask
+
+  // Picks a user of 1 to 3 whose diagonal entry on subband 15 has an I
+  // mantissa of 0 or less, so that a leave or report of it is discarded there
+  task automatic weak_diagonal_user(output int user, output int diagonal);
+    int slot;
+    int value;
+    pc_read_subband(15, slot);
+    user = -1;
+    diagonal = 0;
+    for (int u = 1; u < 4; u++) begin
+      value = entry_i(session_words[slot][4 * u], u);
+      if (user_mask[u] && value <= 0 && user < 0) begin
+        user = u;
+        diagonal = value;
+      end
+    end
+    if (user < 0)
+      fail($sformatf("no active user of 1 to 3 has a diagonal entry of 0 or less on subband 15 (users 0x%04x)",
+                     user_mask));
+  endtask
+
+  task automatic test_busy_discard();
+    int snapshot [16];
+    int expected [16];
+    int user;
+    int diagonal;
+    logic [31:0] status;
+    string what;
+
+    // A zero channel at LAMBDA_15 = 1 leaves the other users' diagonal at 0
+    // on subband 15, while the larger lambda keeps it positive elsewhere.
+    restart_run();
+    for (int s = 0; s < 15; s++)
+      apb_write(ADDR_LAMBDA + 12'(4 * s), 32'h4000, 1'b0);
+    apb_write(ADDR_LAMBDA + 12'd60, 32'h1, 1'b0);
+    wait_idle();
+    for (int entry = 0; entry < 512; entry++) begin
+      build_i[entry / 32][entry % 32] = 16'd0;
+      build_q[entry / 32][entry % 32] = 16'd0;
+    end
+    send_message(KIND_JOIN, 0, -1);
+    for (int u = 1; u < 4; u++) begin
+      build_channel(1, 32767);
+      send_message(KIND_JOIN, u, -1);
+    end
+    wait_idle();
+    for (int s = 0; s < 16; s++)
+      expected[s] = 1;
+
+    // Leaves and reports, each discarded on a_jj of subband 15. A rebuild of
+    // subband 15 alone between the two pairs changes which copies of
+    // subbands 14 and 15 share a macro.
+    for (int round = 0; round < 4; round++) begin
+      if (round == 2) begin
+        apb_write(ADDR_LAMBDA + 12'd60, 32'h2, 1'b0);
+        wait_idle();
+      end
+      weak_diagonal_user(user, diagonal);
+      apb_write(ADDR_STATUS, 32'h1F, 1'b0);
+      for (int s = 0; s < 16; s++)
+        snapshot[s] = commit_count[s];
+      if (round % 2 == 0) begin
+        send_message(KIND_LEAVE, user, -1);
+        what = $sformatf("the leave of user %0d, whose diagonal entry on subband 15 is %0d", user, diagonal);
+      end
+      else begin
+        build_channel(1, 32767);
+        send_message(KIND_REPORT, user, -1);
+        what = $sformatf("a report of user %0d, whose diagonal entry on subband 15 is %0d", user, diagonal);
+      end
+      busy_covers(expected, what);
+      wait_idle();
+      commits_exact(snapshot, expected, what);
+      apb_read(ADDR_STATUS, status);
+      if (!status[3])
+        fail($sformatf("PASS_DISCARDED is clear after %s (STATUS 0x%08x)", what, status));
+    end
+
+    // Count-limit rebuilds after an event that does no work. With LIMIT = 16
+    // subband s falls due at count s, and subband 0 when the count wraps.
+    apb_write(ADDR_LIMIT, 32'd16, 1'b0);
+    wait_idle();
+    for (int count = 1; count <= 16; count++) begin
+      for (int s = 0; s < 16; s++) begin
+        snapshot[s] = commit_count[s];
+        expected[s] = (s == count % 16) ? 1 : 0;
+      end
+      send_message(KIND_LEAVE, 4 + count % 12, -1);
+      what = $sformatf("the leave of inactive user %0d at count %0d of LIMIT 16", 4 + count % 12, count);
+      busy_covers(expected, what);
+      wait_idle();
+      commits_exact(snapshot, expected, what);
+    end
+    note("busy: discards on a_jj and count-limit rebuilds all committed before sts_busy fell");
+  endtask
+
+  //--------------------------------------------------------------------------
+  // CFG_PENDING through a core reset
+  //--------------------------------------------------------------------------
+
+  // Longest time, in pclk cycles, from the first clk edge of a core reset
+  // until a STATUS read shows CFG_PENDING, counted to the pclk edge that
+  // begins the read's access phase, as Grotto-GIU ports and registers
+  // (Resets) gives it.
+  localparam int CFG_PENDING_RISE_PCLK = 3;
+
+  real rpt_ready_rise_time = -1.0;
+
+  always @(posedge rpt_ready)
+    rpt_ready_rise_time = $realtime;
+
+  bit  status_reads_on = 1'b0;
+  bit  status_reader_busy = 1'b0;
+  real status_read_start [$];
+  real status_read_end [$];
+  bit  status_read_pending [$];
+
+  // STATUS back to back, one read every two pclk cycles
+  task automatic status_reader();
+    logic [31:0] value;
+    bit error;
+    real done;
+    while (apb_busy)
+      @(posedge pclk);
+    apb_busy = 1'b1;
+    status_reader_busy = 1'b1;
+    @(posedge pclk);
+    #(APB_DRIVE_NS);
+    while (status_reads_on) begin
+      apb_setup(1'b0, ADDR_STATUS, 32'd0);
+      apb_complete(value, error);
+      if (error)
+        fail("a read of STATUS was refused during a core reset");
+      done = $realtime - APB_DRIVE_NS;
+      status_read_end.push_back(done);
+      status_read_start.push_back(done - 2.0 * PCLK_HALF_NS * (apb_wait_cycles + 1));
+      status_read_pending.push_back(value[CFG_PENDING]);
+    end
+    apb_busy = 1'b0;
+    status_reader_busy = 1'b0;
+  endtask
+
+  // Time from the release of an APB reset alone to the return of rpt_ready,
+  // which is one resend
+  task automatic resend_after_apb_reset(output real resend_ns);
+    real release_time;
+    int waited;
+    wait_idle();
+    while (apb_busy)
+      @(posedge pclk);
+    apb_busy = 1'b1;
+    @(posedge clk);
+    #(period_ns * 0.37);
+    presetn = 1'b0;
+    shadow_reset();
+    apb_reset_release();
+    release_time = $realtime;
+    if (rpt_ready !== 1'b0)
+      fail("rpt_ready is high at the end of an APB reset");
+    waited = 0;
+    while (rpt_ready !== 1'b1) begin
+      clk_step();
+      if (++waited > 20000)
+        fail("rpt_ready did not return within 20000 cycles of an APB reset");
+    end
+    resend_ns = rpt_ready_rise_time - release_time;
+    apb_busy = 1'b0;
+    wait_idle();
+    note($sformatf("pending: rpt_ready returned %.1f ns after an APB reset alone", resend_ns));
+  endtask
+
+  task automatic pending_through_reset(input int length, input int phase, input real ready_limit_ns);
+    real first_edge;
+    real release_time;
+    real ready_ns;
+    real pending_from;
+    int waited;
+    int zeros;
+    real first_zero;
+    real last_zero;
+    real shown_from;
+    string problems;
+
+    wait_idle();
+    status_read_start.delete();
+    status_read_end.delete();
+    status_read_pending.delete();
+    status_reads_on = 1'b1;
+    fork
+      status_reader();
+    join_none
+    repeat (4 + phase)
+      @(posedge pclk);
+
+    // rst_n alone for length clk edges
+    core_reset_assert(1'b0);
+    fork
+      begin
+        @(posedge clk);
+        first_edge = $realtime;
+      end
+      begin
+        #(length * period_ns - 0.001);
+        rst_n = 1'b1;
+        release_time = $realtime;
+      end
+    join
+    waited = 0;
+    while (rpt_ready !== 1'b1) begin
+      clk_step();
+      if (++waited > 20000)
+        fail($sformatf("rpt_ready did not return within 20000 cycles of a core reset of %0d cycles", length));
+    end
+    ready_ns = rpt_ready_rise_time - release_time;
+    repeat (6)
+      @(posedge pclk);
+    status_reads_on = 1'b0;
+    while (status_reader_busy)
+      @(posedge pclk);
+
+    // Reads that begin after the bound and end before rpt_ready returns
+    pending_from = first_edge + CFG_PENDING_RISE_PCLK * 2.0 * PCLK_HALF_NS;
+    zeros = 0;
+    first_zero = 0.0;
+    last_zero = 0.0;
+    shown_from = first_edge;
+    for (int k = 0; k < status_read_start.size(); k++) begin
+      if (status_read_start[k] >= first_edge && status_read_end[k] < rpt_ready_rise_time &&
+          !status_read_pending[k] && k + 1 < status_read_start.size())
+        shown_from = status_read_start[k + 1];
+      if (status_read_start[k] >= pending_from && status_read_end[k] < rpt_ready_rise_time &&
+          !status_read_pending[k]) begin
+        if (zeros == 0)
+          first_zero = status_read_start[k];
+        last_zero = status_read_start[k];
+        zeros++;
+      end
+    end
+    problems = "";
+    if (zeros != 0)
+      problems = $sformatf(" CFG_PENDING read 0 in %0d reads from %.1f to %.1f clk cycles after the first clk edge of the reset (%.1f to %.1f after its release), while rpt_ready was still low;",
+                           zeros, (first_zero - first_edge) / period_ns, (last_zero - first_edge) / period_ns,
+                           (first_zero - release_time) / period_ns, (last_zero - release_time) / period_ns);
+    if (ready_ns > ready_limit_ns)
+      problems = {problems, $sformatf(" rpt_ready returned %.0f clk cycles after the release, more than the %.0f allowed for one resend (%.0f after an APB reset alone, plus %.0f ns);",
+                                      ready_ns / period_ns, ready_limit_ns / period_ns,
+                                      (ready_limit_ns - RESEND_MIN_NS) / period_ns, RESEND_MIN_NS)};
+    if (problems != "")
+      fail($sformatf("core reset of %0d cycles:%s CFG_PENDING must read 1 from %0d pclk cycles after the reset begins until the resend has completed, and the core needs one resend",
+                     length, problems, CFG_PENDING_RISE_PCLK));
+    note($sformatf("pending: core reset of %0d cycles, CFG_PENDING read 1 from %.1f cycles after its first clk edge, rpt_ready back %.0f cycles after the release",
+                   length, (shown_from - first_edge) / period_ns, ready_ns / period_ns));
+  endtask
+
+  task automatic test_pending_core_reset();
+    real resend_ns;
+    real ready_limit_ns;
+    int lengths [7];
+    restart_run();
+
+    // One resend, plus the least time of a second one, which the bench takes
+    // as 35 registers of one pclk cycle each
+    resend_after_apb_reset(resend_ns);
+    ready_limit_ns = resend_ns + RESEND_MIN_NS;
+    lengths = '{4, 16, 18, 60, 200, 300, 700};
+    for (int k = 0; k < 14; k++)
+      pending_through_reset(lengths[k / 2], k % 2, ready_limit_ns);
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Lone user at a large channel exponent
+  //--------------------------------------------------------------------------
+
+  real accuracy_worst = 0.0;
+
+  // Compares a subband with the direct inverse against the bound of the
+  // Accuracy section for k steps since its copy was last cleared, with kappa
+  // of the subband as it stands.
+  task automatic check_accuracy(input int s, input int steps, input string what);
+    int slot;
+    int unsigned mask;
+    int exponent;
+    int first;
+    int mantissa;
+    real scale;
+    real error_sum;
+    real reference_sum;
+    real inverse_norm;
+    real relative;
+    real kappa;
+    real allowed;
+    logic [127:0] word;
+
+    mask = user_mask & 32'hFFFF;
+    pc_read_subband(s, slot);
+    if (!direct_inverse(s, mask))
+      fail($sformatf("direct inverse of subband %0d is singular", s));
+    exponent = $signed(sessions[slot].exponent);
+    scale = 2.0 ** (exponent + 2 * chexp_shadow[s]);
+    error_sum = 0.0;
+    reference_sum = 0.0;
+    first = -1;
+    for (int entry = 0; entry < 256; entry++) begin
+      int row;
+      int column;
+      row = entry / 16;
+      column = entry % 16;
+      if (!mask[row] || !mask[column])
+        continue;
+      if (first < 0)
+        first = row;
+      word = session_words[slot][entry / 4];
+      error_sum += (real'(entry_i(word, column % 4)) * scale - inverse_re[row][column]) ** 2 +
+                   (real'(entry_q(word, column % 4)) * scale - inverse_im[row][column]) ** 2;
+      reference_sum += inverse_re[row][column] ** 2 + inverse_im[row][column] ** 2;
+    end
+    inverse_norm = $sqrt(reference_sum);
+    relative = $sqrt(error_sum) / inverse_norm;
+    kappa = gram_norm * inverse_norm;
+    allowed = (1.0 + kappa) * real'(steps + 1) / 4096.0;
+    if (relative > allowed) begin
+      word = session_words[slot][first * 4 + first / 4];
+      mantissa = entry_i(word, first % 4);
+      fail($sformatf("subband %0d after %s: relative error %.3e against the direct inverse, above the %.3e that the accuracy bound (1 + kappa) (k + 1) 2^-12 allows with kappa %.3f and k = %0d; entry (%0d,%0d) reads %.4e (mantissa %0d, exponent %0d) against %.4e, at CHEXP_%0d = %0d and LAMBDA_%0d = %0d",
+                     s, what, relative, allowed, kappa, steps, first, first,
+                     real'(mantissa) * 2.0 ** exponent, mantissa, exponent,
+                     inverse_re[first][first] * 2.0 ** (-2 * chexp_shadow[s]), s, chexp_shadow[s], s,
+                     lambda_shadow[s]));
+    end
+    if (relative > worst_error) begin
+      worst_error = relative;
+      worst_allowed = allowed;
+    end
+    if (relative > accuracy_worst)
+      accuracy_worst = relative;
+  endtask
+
+  task automatic check_accuracy_all(input string what);
+    for (int s = 0; s < 16; s++)
+      check_accuracy(s, 1, what);
+  endtask
+
+  // Subband s at CHEXP_s = 31 - s and LAMBDA_s = 1, and one user whose 32
+  // antennas read I = 100, Q = 0 on every subband. Each copy is empty with
+  // exponent 0 when the user joins it.
+  task automatic test_pivot_lone_user();
+    restart_run();
+    for (int s = 0; s < 16; s++) begin
+      apb_write(ADDR_CHEXP + 12'(4 * s), 32'(31 - s), 1'b0);
+      apb_write(ADDR_LAMBDA + 12'(4 * s), 32'd1, 1'b0);
+    end
+    wait_idle();
+    for (int entry = 0; entry < 512; entry++) begin
+      build_i[entry / 32][entry % 32] = 16'd100;
+      build_q[entry / 32][entry % 32] = 16'd0;
+    end
+    send_message(KIND_JOIN, 0, -1);
+    wait_idle();
+    check_accuracy_all("the join of user 0 onto an empty copy");
+
+    // The first step of a rebuild
+    for (int s = 0; s < 16; s++)
+      apb_write(ADDR_LAMBDA + 12'(4 * s), 32'd2, 1'b0);
+    wait_idle();
+    check_accuracy_all("a rebuild of user 0");
+
+    // The first join after a core reset
+    core_reset_assert(1'b0);
+    core_reset_release();
+    wait_idle();
+    send_message(KIND_JOIN, 0, -1);
+    wait_idle();
+    check_accuracy_all("the first join after a core reset");
+    note($sformatf("lone user: 48 checks, worst relative error %.3e", accuracy_worst));
+  endtask
+
+  //--------------------------------------------------------------------------
   // Main
   //--------------------------------------------------------------------------
 
@@ -2662,6 +3216,16 @@
       test_raised();
     end
 
+    // Four short runs end with checks of their own in the same way
+    if (test_name == "config_change")
+      test_count_phases();
+    if (test_name == "reset_apb")
+      test_busy_discard();
+    if (test_name == "reset_core")
+      test_pending_core_reset();
+    if (test_name == "reset_both")
+      test_pivot_lone_user();
+
     clk_wait(8);
     note($sformatf("%0d cycles, %0d commits, %0d sessions", cycle, commit_total, session_count));
     finished = 1'b1;
