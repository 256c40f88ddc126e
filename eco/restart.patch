--- a/rtl/giu_drift.v
+++ b/rtl/giu_drift.v
@@ -51,8 +51,8 @@
   // Phase of subband s, (s x LIMIT) >> 4
   // Bits 15:12 of s x LIMIT are target[s][11:8], so the carry into bits 19:16 needs only s x LIMIT[15:12]
   // and a 4-bit compare, where a 20-bit product would be too deep for the clock. That register is a cycle
-  // old, so after a new limit the top bits are right from the second count edge, one edge before the
-  // first match of the new phase.
+  // old, so after a new limit the top bits are right from the second count edge. The matches of the
+  // first count come from the limit itself (below), so the first compare with target is at that edge.
   function [15:0] phase_target(input [3:0] factor, input [15:0] limit, input [3:0] product_bits);
     reg [15:0] product;
     reg [7:0]  top;
@@ -63,14 +63,37 @@
     end
   endfunction
 
+  // First count after a restart, and the subbands due at it
+  // Only subbands with s x LIMIT below 32 can fall due at count 1, so a 4 x 5-bit product from the
+  // new limit decides them, without the target registers whose top bits are a cycle late.
+  wire        restart = limit_seen != cfg_limit;
+  wire [15:0] first_count = (cfg_limit == 16'd1) ? 16'd0 : 16'd1;
+  reg  [15:0] first_due;
+  reg  [8:0]  small_product;
+
+  always @(*) begin
+    for (s = 0; s < 16; s = s + 1) begin
+      small_product = s[3:0] * cfg_limit[4:0];
+      first_due[s] = (cfg_limit[15:5] == 11'd0) && ({11'd0, small_product[8:4]} == first_count);
+    end
+  end
+
   // Events are at least sixteen cycles apart, so the next phase and its matches are
   // precomputed a cycle or two ahead instead of sitting behind the increment.
+  // The edge that restarts the phase loads the first count and its matches directly, because
+  // both registers still follow the old phase there. At the next edge phase_next still holds
+  // count 1, and its matches again come from the limit, because target has only just settled.
   always @(posedge count_clk) begin
     for (s = 0; s < 16; s = s + 1)
       target[s] <= phase_target(s[3:0], cfg_limit, target[s][11:8]);
-    phase_next <= (phase_plus == cfg_limit) ? 16'd0 : phase_plus;
-    for (s = 0; s < 16; s = s + 1)
-      match_next[s] <= (phase_next == target[s]);
+    if (restart) begin
+      phase_next <= first_count;
+      match_next <= first_due;
+    end else begin
+      phase_next <= (phase_plus == cfg_limit) ? 16'd0 : phase_plus;
+      for (s = 0; s < 16; s = s + 1)
+        match_next[s] <= (phase_next == 16'd1) ? first_due[s] : (phase_next == target[s]);
+    end
   end
 
   always @(posedge count_clk) begin
@@ -79,7 +102,7 @@
       limit_seen <= cfg_limit;
     end else begin
       limit_seen <= cfg_limit;
-      if (limit_seen != cfg_limit)
+      if (restart)
         phase <= 16'd0;
       else if (event_taken)
         phase <= phase_next;
--- a/tb/giu_tb.sv
+++ b/tb/giu_tb.sv
@@ -2696,6 +2696,147 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // A new LIMIT against a counted event
+  //--------------------------------------------------------------------------
+
+  // Under LIMIT 17 and LIMIT 16 alike subband s falls due at count s. Each
+  // trial sets LIMIT = 17, brings the count to 5 with five leaves of
+  // inactive users, then writes LIMIT = 16 and has one more leave accepted
+  // at the k-th clk edge after W, the last clk edge before the pclk edge that
+  // ends the write's access phase. Two later leaves complete the rebuilds,
+  // which must be subbands 6, 1 and 2 when the leave counts under LIMIT 17,
+  // or 1, 2 and 3 when it counts under LIMIT 16.
+  //
+  // Every write starts at the same phase of pclk against clk, because the
+  // number of clk edges from W until the value arrives in the core depends on
+  // that phase. Trials then differ only in k, and the outcome switches once.
+  localparam int LIMIT_TRIALS = 41;
+  localparam int LIMIT_BEFORE = 0;
+  localparam int LIMIT_AFTER = 1;
+
+  // The write of LIMIT = 16, and the leave of user accepted at edge W + k
+  task automatic limit_write_race(input int k, input int user);
+    logic [31:0] unused;
+    bit error;
+    int start_cycle;
+    int write_edge;
+    real write_edge_time;
+    real period;
+    real previous;
+    real access_end;
+
+    // The time precision rounds the clk period, so it is measured
+    clk_align();
+    previous = edge_time;
+    clk_step();
+    period = edge_time - previous;
+
+    while (apb_busy)
+      @(posedge pclk);
+    apb_busy = 1'b1;
+    trial_align(start_cycle);
+    access_end = $realtime - APB_DRIVE_NS + 4.0 * PCLK_HALF_NS;
+    apb_setup(1'b1, ADDR_LIMIT, 32'd16);
+    fork
+      apb_complete(unused, error);
+      begin
+        clk_align();
+        while (edge_time + period < access_end - 0.0005)
+          clk_step();
+        write_edge = cycle;
+        write_edge_time = edge_time;
+        clk_wait(k - 1);
+        rpt_valid = 1'b1;
+        rpt_first = 1'b1;
+        rpt_last = 1'b1;
+        rpt_data = header_word(KIND_LEAVE, user);
+        clk_step();
+        if (!rpt_accepted)
+          fail($sformatf("LIMIT switch, k %0d: rpt_ready was low at clk edge W + %0d with the event queue empty, so the leave could not be taken there; a header is refused only while the event queue is full or after a reset",
+                         k, k));
+        if (cycle != write_edge + k)
+          fail($sformatf("LIMIT switch, k %0d: the leave was taken at clk edge %0d, not at W + k = %0d",
+                         k, cycle, write_edge + k));
+        track_beat(1'b1, 1'b1, header_word(KIND_LEAVE, user));
+        rpt_idle();
+      end
+    join
+    apb_busy = 1'b0;
+    if (error || apb_wait_cycles != 0)
+      fail($sformatf("LIMIT switch: the write of LIMIT 16 gave pslverr %b after %0d wait states",
+                     error, apb_wait_cycles));
+    shadow_write(ADDR_LIMIT, 32'd16);
+    if (write_edge_time > access_end - 0.0005)
+      fail($sformatf("LIMIT switch: W at %0t is not the last clk edge before the end of the access phase at %0t",
+                     write_edge_time, access_end));
+  endtask
+
+  task automatic limit_switch_trial(input int k, output int outcome);
+    int log_start;
+    int rebuilt [16];
+    int total;
+    string order;
+
+    // Count at 5 of LIMIT 17
+    apb_write(ADDR_LIMIT, 32'd17, 1'b0);
+    wait_idle();
+    for (int s = 0; s < 16; s++)
+      phase_commits[s] = commit_count[s];
+    send_idle_leaves(5);
+    wait_idle();
+    phase_stretch_check(17, 1, 5);
+
+    // The leave against the new LIMIT, then two more once it is in use
+    log_start = commit_log_subband.size();
+    limit_write_race(k, 7);
+    wait_idle();
+    send_message(KIND_LEAVE, 8, -1);
+    clk_wait(600);
+    send_message(KIND_LEAVE, 9, -1);
+    wait_idle();
+
+    for (int s = 0; s < 16; s++)
+      rebuilt[s] = 0;
+    order = "";
+    total = 0;
+    for (int index = log_start; index < commit_log_subband.size(); index++) begin
+      rebuilt[commit_log_subband[index]]++;
+      total++;
+      order = {order, (order == "") ? "" : ", ", $sformatf("%0d", commit_log_subband[index])};
+    end
+    outcome = -1;
+    if (total == 3 && rebuilt[6] == 1 && rebuilt[1] == 1 && rebuilt[2] == 1)
+      outcome = LIMIT_BEFORE;
+    if (total == 3 && rebuilt[1] == 1 && rebuilt[2] == 1 && rebuilt[3] == 1)
+      outcome = LIMIT_AFTER;
+    if (outcome < 0)
+      fail($sformatf("LIMIT switch, k %0d: LIMIT 16 written at count 5 of LIMIT 17, a leave taken at clk edge W + %0d and two leaves after it: subbands {%s} rebuilt, expected {6, 1, 2} (the leave counted as 6 of LIMIT 17, then the counter restarted at 0) or {1, 2, 3} (the leave counted as 1 of LIMIT 16); a new LIMIT applies from the next event counted and restarts the counter at 0, and subband s falls due when the count modulo LIMIT equals (s x LIMIT) >> 4",
+                     k, k, order));
+  endtask
+
+  task automatic test_limit_switch();
+    int outcome;
+    int switch_k;
+    restart_run();
+    join_users(0, 2);
+    wait_idle();
+    switch_k = 0;
+    for (int k = 1; k <= LIMIT_TRIALS; k++) begin
+      limit_switch_trial(k, outcome);
+      if (outcome == LIMIT_AFTER && switch_k == 0)
+        switch_k = k;
+      if (outcome == LIMIT_BEFORE && switch_k != 0)
+        fail($sformatf("LIMIT switch, k %0d: the leave counted under LIMIT 17 (subbands 6, 1, 2), although at k %0d it counted under LIMIT 16; once the new LIMIT is in use every later event counts under it",
+                       k, switch_k));
+    end
+    if (switch_k == 0 || switch_k == 1)
+      fail($sformatf("LIMIT switch: the leave counted under LIMIT %0d at every k from 1 to %0d, so the trials never met the cycle in which the new LIMIT is applied",
+                     (switch_k == 0) ? 17 : 16, LIMIT_TRIALS));
+    note($sformatf("LIMIT switch: a leave taken at clk edge W + %0d or later counts under LIMIT 16, one taken earlier under LIMIT 17",
+                   switch_k));
+  endtask
+
+  //--------------------------------------------------------------------------
   // sts_busy until every result is visible
   //--------------------------------------------------------------------------
 
@@ -3217,8 +3358,10 @@
     end
 
     // Four short runs end with checks of their own in the same way
-    if (test_name == "config_change")
+    if (test_name == "config_change") begin
       test_count_phases();
+      test_limit_switch();
+    end
     if (test_name == "reset_apb")
       test_busy_discard();
     if (test_name == "reset_core")
