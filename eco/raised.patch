diff -ru a/rtl/giu.v b/rtl/giu.v
--- a/rtl/giu.v	2026-12-25 21:11:51.298567038 +0000
+++ b/rtl/giu.v	2026-12-25 21:12:01.038412509 +0000
@@ -85,6 +85,7 @@
   wire         flag_event_error;
   wire         flag_pass_discarded;
   wire         flag_pivot_raised;
+  wire [3:0]   flag_pivot_subband;
 
   // Events and staging
   wire         evt_valid;
@@ -257,7 +258,8 @@
     .flag_framing_error  (flag_framing_error),
     .flag_event_error    (flag_event_error),
     .flag_pass_discarded (flag_pass_discarded),
-    .flag_pivot_raised   (flag_pivot_raised)
+    .flag_pivot_raised   (flag_pivot_raised),
+    .flag_pivot_subband  (flag_pivot_subband)
   );
 
   // Compute core
@@ -319,6 +321,7 @@
     .flag_event_error    (flag_event_error),
     .flag_pass_discarded (flag_pass_discarded),
     .flag_pivot_raised   (flag_pivot_raised),
+    .flag_pivot_subband  (flag_pivot_subband),
     .sts_busy            (sts_busy)
   );
 
diff -ru a/rtl/giu_apb.v b/rtl/giu_apb.v
--- a/rtl/giu_apb.v	2026-12-25 21:11:51.299416806 +0000
+++ b/rtl/giu_apb.v	2026-12-25 21:12:08.075270290 +0000
@@ -3,7 +3,8 @@
 // time as held data qualified by a toggle request. The core applies an item four
 // cycles after capture and acknowledges it then. After either reset the whole set is
 // sent again between a start and an end marker, and the core holds cfg_valid low until
-// the end marker arrives. Flag events return the same way into the sticky STATUS bits.
+// the end marker arrives. Flag events return the same way into the sticky STATUS bits,
+// together with the subbands whose rebuild raised a pivot, which RAISED shows.
 module giu_apb (
   input             apb_clk,
   input             apb_rst_n,
@@ -33,7 +34,8 @@
   input             flag_framing_error,
   input             flag_event_error,
   input             flag_pass_discarded,
-  input             flag_pivot_raised
+  input             flag_pivot_raised,
+  input      [3:0]  flag_pivot_subband
 );
 
   localparam [31:0] ID_VALUE = 32'h47495501;
@@ -54,12 +56,12 @@
   reg          config_ack;
   reg          core_need;
   reg          status_request;
-  reg  [4:0]   status_hold;
+  reg  [20:0]  status_hold;
   reg          status_ack;
 
   // APB registers
   reg  [7:0]   ctrl;
-  reg  [4:0]   status_flags;
+  reg  [20:0]  status_flags;
   reg  [15:0]  floor_value;
   reg  [15:0]  limit_value;
   reg  [255:0] lambda_value;
@@ -72,6 +74,7 @@
   wire       is_status;
   wire       is_floor;
   wire       is_limit;
+  wire       is_raised;
   wire       is_lambda;
   wire       is_chexp;
   wire       mapped;
@@ -83,10 +86,11 @@
   assign is_status = (word == 10'h002);
   assign is_floor = (word == 10'h003);
   assign is_limit = (word == 10'h004);
+  assign is_raised = (word == 10'h005);
   assign is_lambda = (word[9:4] == 6'b000100);
   assign is_chexp = (word[9:4] == 6'b000110);
   assign subband = word[3:0];
-  assign mapped = is_id | is_ctrl | is_status | is_floor | is_limit | is_lambda | is_chexp;
+  assign mapped = is_id | is_ctrl | is_status | is_floor | is_limit | is_raised | is_lambda | is_chexp;
 
   // Read data and error, loaded in the setup phase and while the access waits
   reg         pready_q;
@@ -115,11 +119,13 @@
     if (is_ctrl)
       read_value[7:0] = ctrl;
     if (is_status)
-      read_value[5:0] = {config_pending, status_flags};
+      read_value[5:0] = {config_pending, status_flags[4:0]};
     if (is_floor)
       read_value[15:0] = floor_value;
     if (is_limit)
       read_value[15:0] = limit_value;
+    if (is_raised)
+      read_value[15:0] = status_flags[20:5];
     if (is_lambda)
       read_value[15:0] = lambda_value[subband*16 +: 16];
     if (is_chexp)
@@ -194,7 +200,8 @@
     end
   end
 
-  wire [4:0] write_clears = (write & is_status) ? apb_pwdata[4:0] : 5'd0;
+  wire [4:0]  write_clears = (write & is_status) ? apb_pwdata[4:0] : 5'd0;
+  wire [15:0] raised_clears = (write & is_raised) ? apb_pwdata[15:0] : 16'd0;
 
   // Status flags from the core
   wire       status_request_sync;
@@ -210,13 +217,13 @@
   always @(posedge apb_clk) begin
     if (!apb_rst_n) begin
       status_ack <= status_request_sync;
-      status_flags <= 5'd0;
+      status_flags <= 21'd0;
     end else begin
       status_ack <= status_request_sync;
       if (status_arrival)
-        status_flags <= (status_flags & ~write_clears) | status_hold;
+        status_flags <= (status_flags & ~{raised_clears, write_clears}) | status_hold;
       else
-        status_flags <= status_flags & ~write_clears;
+        status_flags <= status_flags & ~{raised_clears, write_clears};
     end
   end
 
@@ -500,10 +507,14 @@
 
   // Flag sender
   // After a core reset nothing is sent for 31 cycles, so that a request cut off by
-  // the reset has been answered on the APB side before the held flags change.
-  wire       status_ack_sync;
-  reg  [4:0] flag_backlog;
-  reg  [4:0] guard;
+  // the reset has been answered on the APB side before the held flags change. A raised
+  // subband always comes with PIVOT_RAISED in flag_backlog, so flag_backlog alone decides
+  // when to send.
+  wire        status_ack_sync;
+  reg  [4:0]  flag_backlog;
+  reg  [15:0] raised_backlog;
+  reg  [4:0]  guard;
+  wire [15:0] raised_events = flag_pivot_raised ? (16'd1 << flag_pivot_subband) : 16'd0;
   wire       status_send = (status_request == status_ack_sync) & (guard == 5'd31) & (flag_backlog != 5'd0);
 
   giu_sync u_status_ack_sync (
@@ -516,21 +527,25 @@
     if (!core_rst_n) begin
       status_request <= 1'b0;
       flag_backlog <= 5'd0;
+      raised_backlog <= 16'd0;
       guard <= 5'd0;
     end else if (guard != 5'd31) begin
       flag_backlog <= flag_backlog | flag_events;
+      raised_backlog <= raised_backlog | raised_events;
       guard <= guard + 5'd1;
     end else if (status_send) begin
       status_request <= ~status_request;
       flag_backlog <= flag_events;
+      raised_backlog <= raised_events;
     end else begin
       flag_backlog <= flag_backlog | flag_events;
+      raised_backlog <= raised_backlog | raised_events;
     end
   end
 
   always @(posedge clk) begin
     if (status_send)
-      status_hold <= flag_backlog;
+      status_hold <= {raised_backlog, flag_backlog};
   end
 
 endmodule
diff -ru a/rtl/giu_core.v b/rtl/giu_core.v
--- a/rtl/giu_core.v	2026-12-25 21:11:51.299661010 +0000
+++ b/rtl/giu_core.v	2026-12-25 21:11:57.212503355 +0000
@@ -69,6 +69,7 @@
   output         flag_event_error,
   output         flag_pass_discarded,
   output         flag_pivot_raised,
+  output [3:0]   flag_pivot_subband,
   output         sts_busy
 );
 
@@ -235,6 +236,7 @@
     .flag_event_error     (flag_event_error),
     .flag_pass_discarded  (flag_pass_discarded),
     .flag_pivot_raised    (flag_pivot_raised),
+    .flag_pivot_subband   (flag_pivot_subband),
     .sts_busy             (sts_busy),
     .rb_pending           (rb_pending),
     .rb_lowest            (rb_lowest),
diff -ru a/rtl/giu_seq.v b/rtl/giu_seq.v
--- a/rtl/giu_seq.v	2026-12-25 21:11:51.300053038 +0000
+++ b/rtl/giu_seq.v	2026-12-25 21:11:54.707923188 +0000
@@ -61,6 +61,7 @@
   output reg                flag_event_error,
   output reg                flag_pass_discarded,
   output reg                flag_pivot_raised,
+  output reg [3:0]          flag_pivot_subband,
   output reg                sts_busy,
 
   // Drift monitor
@@ -789,6 +790,11 @@
   wire [15:0]  h_rows        = (h_kind == K_REBUILD) ? h_users : st_mask_x;
   wire [255:0] ev_accept_bit = 256'd1 << {ev_p, ev_user};
 
+  // Subband of the update slot, beside flag_pivot_raised
+  always @(posedge clk) begin
+    flag_pivot_subband <= u_s;
+  end
+
   // Gram walker, Gram count and status
   always @(posedge clk) begin
     if (!core_rst_n) begin
--- a/tb/giu_tb.sv
+++ b/tb/giu_tb.sv
@@ -101,9 +101,11 @@
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_FLOOR = 12'h00C;
   localparam logic [11:0] ADDR_LIMIT = 12'h010;
+  localparam logic [11:0] ADDR_RAISED = 12'h014;
   localparam logic [11:0] ADDR_LAMBDA = 12'h100;
   localparam logic [11:0] ADDR_CHEXP = 12'h180;
   localparam int CFG_PENDING = 5;
+  localparam int PIVOT_RAISED = 4;
 
   localparam int KIND_JOIN = 1;
   localparam int KIND_LEAVE = 2;
@@ -168,7 +170,8 @@
   // Write refusals and stored bits, as the register table gives them
   function automatic bit write_refused(input logic [11:0] address, input logic [31:0] value);
     logic [11:0] word = {address[11:2], 2'b00};
-    if (word == ADDR_ID || word == ADDR_CTRL || word == ADDR_STATUS || word == ADDR_FLOOR)
+    if (word == ADDR_ID || word == ADDR_CTRL || word == ADDR_STATUS || word == ADDR_FLOOR ||
+        word == ADDR_RAISED)
       return 1'b0;
     if (word == ADDR_LIMIT)
       return value[15:0] < 16;
@@ -181,7 +184,7 @@
 
   function automatic bit address_mapped(input logic [11:0] address);
     logic [11:0] word = {address[11:2], 2'b00};
-    return word <= ADDR_LIMIT || (word >= ADDR_LAMBDA && word < ADDR_LAMBDA + 64) ||
+    return word <= ADDR_RAISED || (word >= ADDR_LAMBDA && word < ADDR_LAMBDA + 64) ||
            (word >= ADDR_CHEXP && word < ADDR_CHEXP + 64);
   endfunction
 
@@ -749,6 +752,7 @@
   // Accesses follow the protocol with wait states, because apb_pready is low
   // while the APB domain is in reset.
   bit apb_busy = 1'b0;
+  int apb_wait_cycles = 0;
 
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                             output logic [31:0] read_value, output bit error);
@@ -786,6 +790,7 @@
       if (waited > 1000)
         fail("APB access not completed within 1000 pclk cycles");
     end
+    apb_wait_cycles = waited;
     if ($isunknown(apb_pslverr))
       fail("apb_pslverr is unknown when the access completes");
     error = apb_pslverr;
@@ -1622,6 +1627,7 @@
     apb_read_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
     apb_read_check(ADDR_FLOOR, 32'h0, 32'hFFFF_FFFF, 1'b0);
     apb_read_check(ADDR_LIMIT, 32'h100, 32'hFFFF_FFFF, 1'b0);
+    apb_read_check(ADDR_RAISED, 32'h0, 32'hFFFF_FFFF, 1'b0);
     apb_read_check(ADDR_LAMBDA + 12'd60, 32'h100, 32'hFFFF_FFFF, 1'b0);
     apb_read_check(ADDR_CHEXP + 12'd60, 32'h0, 32'hFFFF_FFFF, 1'b0);
 
@@ -1641,8 +1647,9 @@
     apb_write(ADDR_CHEXP + 12'd8 + 12'd2, 32'h0, 1'b0);
     apb_read_check(ADDR_CHEXP + 12'd8, 32'h0, 32'hFFFF_FFFF, 1'b0);
 
+
     // Unmapped addresses
-    apb_read_check(12'h014, 32'h0, 32'hFFFF_FFFF, 1'b1);
+    apb_read_check(12'h018, 32'h0, 32'hFFFF_FFFF, 1'b1);
     apb_read_check(12'h0FC, 32'h0, 32'hFFFF_FFFF, 1'b1);
     apb_read_check(12'h1C0, 32'h0, 32'hFFFF_FFFF, 1'b1);
     apb_write(12'h200, 32'h1234, 1'b1);
@@ -1980,6 +1987,610 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // RAISED
+  //--------------------------------------------------------------------------
+
+  // Users with exactly equal channels make a rebuild at LAMBDA_s = 2 raise
+  // its pivot on every subband, once in the third step with three users, and
+  // in the third and fourth steps with four. The model gives these outcomes
+  // for the channel below, and no flag at all for joins, reports and
+  // rebuilds at the reset value 0x100.
+  localparam int RAISING_LAMBDA = 2;
+  localparam int QUIET_LAMBDA = 32'h100;
+
+  function automatic void equal_channel();
+    for (int entry = 0; entry < 512; entry++) begin
+      build_i[entry / 32][entry % 32] = 16'(32 * (((7 * entry + 7) % 251) - 125));
+      build_q[entry / 32][entry % 32] = 16'(32 * (((7 * entry + 38) % 241) - 120));
+    end
+  endfunction
+
+  task automatic join_equal_users(input int first, input int count);
+    equal_channel();
+    for (int u = first; u < first + count; u++)
+      send_message(KIND_JOIN, u, -1);
+    wait_idle();
+  endtask
+
+  task automatic raised_check(input logic [31:0] expected, input string when);
+    logic [31:0] value;
+    bit error;
+    apb_access(1'b0, ADDR_RAISED, 32'd0, value, error);
+    if (error)
+      fail({"a read of RAISED was refused ", when});
+    if (value !== expected)
+      fail($sformatf("RAISED reads 0x%08x %s, expected 0x%08x", value, when, expected));
+  endtask
+
+  task automatic status_check(input logic [31:0] expected, input logic [31:0] mask,
+                              input string when);
+    logic [31:0] value;
+    apb_read(ADDR_STATUS, value);
+    if ((value & mask) !== (expected & mask))
+      fail($sformatf("STATUS reads 0x%08x %s, expected 0x%08x under mask 0x%08x",
+                     value, when, expected, mask));
+  endtask
+
+  task automatic raise_subband(input int s);
+    apb_write(ADDR_LAMBDA + 12'(4 * s), RAISING_LAMBDA, 1'b0);
+    wait_idle();
+    apb_write(ADDR_LAMBDA + 12'(4 * s), QUIET_LAMBDA, 1'b0);
+    wait_idle();
+  endtask
+
+  task automatic raised_clear_all();
+    apb_write(ADDR_RAISED, 32'hFFFF_FFFF, 1'b0);
+    apb_write(ADDR_STATUS, 32'h1F, 1'b0);
+    raised_check(32'h0, "after clearing every bit");
+  endtask
+
+  // Every subband sets its own bit, and each bit clears alone
+  task automatic raised_every_subband();
+    logic [31:0] status;
+    logic [31:0] expected;
+    int s;
+    int polls;
+
+    // Every enable but PIVOT_RAISED's, so sts_irq stays low while RAISED fills
+    apb_write(ADDR_CTRL, 32'hEF, 1'b0);
+    expected = 0;
+    for (int k = 0; k < 16; k++) begin
+      s = (7 * k + 3) % 16;
+      apb_write(ADDR_STATUS, 32'h1F, 1'b0);
+      apb_write(ADDR_LAMBDA + 12'(4 * s), RAISING_LAMBDA, 1'b0);
+
+      // The bit of s is set by the time PIVOT_RAISED reads set
+      polls = 0;
+      do begin
+        apb_read(ADDR_STATUS, status);
+        if (++polls > 5000)
+          fail($sformatf("the rebuild of subband %0d at LAMBDA_s = %0d raised no pivot",
+                         s, RAISING_LAMBDA));
+      end while (!status[PIVOT_RAISED]);
+      expected |= 32'd1 << s;
+      raised_check(expected, $sformatf("once PIVOT_RAISED is set by subband %0d", s));
+
+      apb_write(ADDR_LAMBDA + 12'(4 * s), QUIET_LAMBDA, 1'b0);
+      wait_idle();
+      raised_check(expected, $sformatf("after the rebuilds of subband %0d", s));
+      status_check(32'h10, 32'h1F, $sformatf("after the rebuilds of subband %0d", s));
+      if (sts_irq !== 1'b0)
+        fail("sts_irq is high with RAISED set and PIVOT_RAISED disabled");
+    end
+
+    // Zero bits and bits 31:16 change nothing
+    apb_write(ADDR_RAISED, 32'h0, 1'b0);
+    raised_check(32'hFFFF, "after a write of zero");
+    apb_write(ADDR_RAISED, 32'hFFFF_0000, 1'b0);
+    raised_check(32'hFFFF, "after a write of ones to bits 31:16");
+
+    // Half the bits one at a time, with PIVOT_RAISED left set
+    for (int k = 0; k < 8; k++) begin
+      s = (5 * k + 2) % 16;
+      apb_write(ADDR_RAISED, 32'hFFFF_0000 | (32'd1 << s), 1'b0);
+      expected &= ~(32'd1 << s);
+      raised_check(expected, $sformatf("after a write of one to bit %0d", s));
+    end
+    status_check(32'h10, 32'h1F, "after writes to RAISED");
+
+    // PIVOT_RAISED alone, then the other half
+    apb_write(ADDR_CTRL, 32'hFF, 1'b0);
+    wait_idle();
+    if (sts_irq !== 1'b1)
+      fail("sts_irq is low with PIVOT_RAISED set and enabled");
+    apb_write(ADDR_STATUS, 32'h10, 1'b0);
+    wait_idle();
+    status_check(32'h0, 32'h1F, "after PIVOT_RAISED was cleared");
+    raised_check(expected, "after PIVOT_RAISED was cleared");
+    if (sts_irq !== 1'b0)
+      fail("sts_irq is high with RAISED set and PIVOT_RAISED clear");
+    for (int k = 8; k < 16; k++) begin
+      s = (5 * k + 2) % 16;
+      apb_write(ADDR_RAISED, 32'd1 << s, 1'b0);
+      expected &= ~(32'd1 << s);
+      raised_check(expected, $sformatf("after a write of one to bit %0d", s));
+    end
+    apb_write(ADDR_CTRL, 32'h0, 1'b0);
+    wait_idle();
+    note("raised: every subband set and cleared its own bit");
+  endtask
+
+  //--------------------------------------------------------------------------
+  // A raise and a clear in one pclk cycle
+  //--------------------------------------------------------------------------
+
+  // The bench sees only the ports, so it finds the pclk cycle of a raise by
+  // repeating one trial. Every trial starts idle with the same users,
+  // configuration and active copies (it rebuilds s twice), with RAISED and
+  // STATUS clear, at the same phase of pclk against clk, and writes
+  // LAMBDA_s = 2 in its first pclk cycle. The simulation is deterministic, so
+  // the raise then sets RAISED at the same pclk edge of every trial. The run
+  // fails if the rebuild commits in another clk cycle of a trial, or if the
+  // trials that read back to back from even and from odd edges disagree.
+  //
+  // apb_prdata is a register, loaded at the edge that ends the setup phase,
+  // so a read whose setup follows edge E shows RAISED as it stands after E.
+  // A write whose setup follows edge E takes effect at edge E + 2. When
+  // reads from edge R on show the bit, it was set at edge R, and a write
+  // from edge R - 2 falls in the same pclk cycle as the raise. The same
+  // trials on PIVOT_RAISED, whose rule release 1.4 already had, confirm
+  // this alignment.
+  localparam int TRIAL_READ_RAISED = 0;
+  localparam int TRIAL_READ_STATUS = 1;
+  localparam int TRIAL_CLEAR_RAISED = 2;
+  localparam int TRIAL_CLEAR_STATUS = 3;
+
+  real trial_offset = -1.0;
+  int  trial_commit = -1;
+
+  // Waits for a pclk edge at the phase of the first trial
+  task automatic trial_align(output int start_cycle);
+    real offset;
+    int edges;
+    edges = 0;
+    forever begin
+      @(posedge pclk);
+      offset = $realtime - edge_time;
+      if (trial_offset < 0.0 && offset > 0.2 * period_ns && offset < 0.7 * period_ns)
+        trial_offset = offset;
+      if (trial_offset >= 0.0 && offset - trial_offset < 0.0005 && trial_offset - offset < 0.0005)
+        break;
+      if (++edges > 100000)
+        fail("pclk never returned to the phase of the first trial against clk");
+    end
+    start_cycle = cycle;
+    #(APB_DRIVE_NS);
+  endtask
+
+  // One access from the current pclk cycle, without wait states
+  task automatic trial_access(input bit write, input logic [11:0] address, input logic [31:0] value,
+                              output logic [31:0] read_value, inout int edge_now);
+    bit error;
+    apb_setup(write, address, value);
+    apb_complete(read_value, error);
+    if (error || apb_wait_cycles != 0)
+      fail($sformatf("trial access to 0x%03x: pslverr %b after %0d wait states", address, error,
+                     apb_wait_cycles));
+    edge_now += 2;
+  endtask
+
+  // A read trial reads back to back from first_edge, and shown_edge is the
+  // setup edge of the first read that shows the raise. A clear trial writes
+  // one to RAISED[s] or PIVOT_RAISED from first_edge. Both registers are
+  // read straight after.
+  task automatic raise_trial(input int s, input int kind, input int first_edge, output int shown_edge,
+                             output logic [31:0] raised_after, output logic [31:0] status_after);
+    int edge_now;
+    int start_cycle;
+    int commit;
+    int bit_index;
+    logic [11:0] address;
+    logic [31:0] value;
+
+    wait_idle();
+    raised_clear_all();
+    while (apb_busy)
+      @(posedge pclk);
+    apb_busy = 1'b1;
+    trial_align(start_cycle);
+    edge_now = 0;
+    trial_access(1'b1, ADDR_LAMBDA + 12'(4 * s), RAISING_LAMBDA, value, edge_now);
+    while (edge_now < first_edge) begin
+      @(posedge pclk);
+      #(APB_DRIVE_NS);
+      edge_now++;
+    end
+
+    shown_edge = first_edge;
+    if (kind == TRIAL_READ_RAISED || kind == TRIAL_READ_STATUS) begin
+      address = (kind == TRIAL_READ_RAISED) ? ADDR_RAISED : ADDR_STATUS;
+      bit_index = (kind == TRIAL_READ_RAISED) ? s : PIVOT_RAISED;
+      shown_edge = -1;
+      while (shown_edge < 0) begin
+        trial_access(1'b0, address, 32'd0, value, edge_now);
+        if (value[bit_index])
+          shown_edge = edge_now - 2;
+        else if (edge_now > 4000)
+          fail($sformatf("no raise of subband %0d in 4000 pclk cycles of a trial", s));
+      end
+    end
+    else begin
+      address = (kind == TRIAL_CLEAR_RAISED) ? ADDR_RAISED : ADDR_STATUS;
+      bit_index = (kind == TRIAL_CLEAR_RAISED) ? s : PIVOT_RAISED;
+      trial_access(1'b1, address, 32'd1 << bit_index, value, edge_now);
+    end
+    trial_access(1'b0, ADDR_RAISED, 32'd0, raised_after, edge_now);
+    trial_access(1'b0, ADDR_STATUS, 32'd0, status_after, edge_now);
+    apb_busy = 1'b0;
+    wait_idle();
+
+    // Same commit cycle in every trial
+    commit = -1;
+    for (int k = 0; k < commit_log_sample.size(); k++)
+      if (commit_log_sample[k] > start_cycle && commit_log_subband[k] == s && commit < 0)
+        commit = commit_log_sample[k] - start_cycle;
+    if (commit < 0)
+      fail($sformatf("the rebuild of subband %0d in a trial did not commit", s));
+    if (trial_commit < 0)
+      trial_commit = commit;
+    else if (commit != trial_commit)
+      fail($sformatf("a trial committed subband %0d at clk cycle %0d of the trial, the first at %0d, so the trials are not repeatable",
+                     s, commit, trial_commit));
+
+    apb_write(ADDR_LAMBDA + 12'(4 * s), QUIET_LAMBDA, 1'b0);
+    wait_idle();
+  endtask
+
+  task automatic raised_same_cycle(input int s);
+    int even_edge;
+    int odd_edge;
+    int raised_edge;
+    int status_edge;
+    int unused;
+    logic [31:0] raised_after;
+    logic [31:0] status_after;
+
+    // Pclk edge at which the raise reaches RAISED, then STATUS
+    raise_trial(s, TRIAL_READ_RAISED, 2, even_edge, raised_after, status_after);
+    raise_trial(s, TRIAL_READ_RAISED, 3, odd_edge, raised_after, status_after);
+    if (even_edge - odd_edge != 1 && odd_edge - even_edge != 1)
+      fail($sformatf("RAISED showed the raise from edge %0d in one trial and from edge %0d in another",
+                     even_edge, odd_edge));
+    raised_edge = (even_edge < odd_edge) ? even_edge : odd_edge;
+    raise_trial(s, TRIAL_READ_STATUS, 2, even_edge, raised_after, status_after);
+    raise_trial(s, TRIAL_READ_STATUS, 3, odd_edge, raised_after, status_after);
+    if (even_edge - odd_edge != 1 && odd_edge - even_edge != 1)
+      fail($sformatf("STATUS showed the raise from edge %0d in one trial and from edge %0d in another",
+                     even_edge, odd_edge));
+    status_edge = (even_edge < odd_edge) ? even_edge : odd_edge;
+    if (status_edge != raised_edge)
+      fail($sformatf("a raise of subband %0d set PIVOT_RAISED at pclk edge %0d of the trial and RAISED at edge %0d",
+                     s, status_edge, raised_edge));
+
+    // Clear in the cycle of the raise, then one cycle later
+    raise_trial(s, TRIAL_CLEAR_RAISED, raised_edge - 2, unused, raised_after, status_after);
+    if (raised_after[s] !== 1'b1 || status_after[PIVOT_RAISED] !== 1'b1)
+      fail($sformatf("a raise and a write of one to RAISED[%0d] in one pclk cycle left RAISED 0x%08x and STATUS 0x%08x",
+                     s, raised_after, status_after));
+    raise_trial(s, TRIAL_CLEAR_RAISED, raised_edge - 1, unused, raised_after, status_after);
+    if (raised_after !== 32'd0 || status_after[PIVOT_RAISED] !== 1'b1)
+      fail($sformatf("a write of one to RAISED[%0d] in the pclk cycle after the raise left RAISED 0x%08x and STATUS 0x%08x",
+                     s, raised_after, status_after));
+
+    // The same for PIVOT_RAISED
+    raise_trial(s, TRIAL_CLEAR_STATUS, raised_edge - 2, unused, raised_after, status_after);
+    if (raised_after[s] !== 1'b1 || status_after[PIVOT_RAISED] !== 1'b1)
+      fail($sformatf("a raise and a write of one to PIVOT_RAISED in one pclk cycle left RAISED 0x%08x and STATUS 0x%08x",
+                     raised_after, status_after));
+    raise_trial(s, TRIAL_CLEAR_STATUS, raised_edge - 1, unused, raised_after, status_after);
+    if (raised_after[s] !== 1'b1 || status_after[PIVOT_RAISED] !== 1'b0)
+      fail($sformatf("a write of one to PIVOT_RAISED in the pclk cycle after the raise left RAISED 0x%08x and STATUS 0x%08x",
+                     raised_after, status_after));
+    raised_clear_all();
+    note($sformatf("raised: 8 trials on subband %0d, raise at pclk edge %0d of each, commit at clk cycle %0d",
+                   s, raised_edge, trial_commit));
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Raises close together
+  //--------------------------------------------------------------------------
+
+  // With four users every rebuild raises in two consecutive steps. Two
+  // LAMBDA writes back to back queue rebuilds of two subbands, which run one
+  // straight after the other. In the second pair, undecodable headers in
+  // every cycle keep the flag transfers busy, so that each raise waits in the
+  // core beside other flags until a transfer is free.
+  task automatic raised_close_pairs();
+    int first;
+    int second;
+    logic [31:0] value;
+    logic [31:0] seen;
+    logic [31:0] both;
+    int changes;
+    int polls;
+    bit streaming;
+
+    join_equal_users(3, 1);
+    raised_check(32'h0, "after the fourth join");
+    for (int pair = 0; pair < 2; pair++) begin
+      first = pair ? 15 : 6;
+      second = (first + 1) % 16;
+      both = (32'd1 << first) | (32'd1 << second);
+      apb_write(ADDR_LAMBDA + 12'(4 * first), RAISING_LAMBDA, 1'b0);
+      apb_write(ADDR_LAMBDA + 12'(4 * second), RAISING_LAMBDA, 1'b0);
+
+      // No bit but the two, and none lost once seen
+      seen = 0;
+      changes = 0;
+      polls = 0;
+      streaming = pair == 1;
+      fork
+        begin
+          while (streaming)
+            offer_beat(1'b1, 1'b1, 128'h1_0000_0000, 1'b1);
+          rpt_idle();
+        end
+        begin
+          while (seen != both) begin
+            apb_read(ADDR_RAISED, value);
+            if ((value & ~both) != 0 || (seen & ~value) != 0)
+              fail($sformatf("RAISED read 0x%08x after 0x%08x during rebuilds of subbands %0d and %0d",
+                             value, seen, first, second));
+            if (value != seen)
+              changes++;
+            seen = value;
+            if (++polls > 2000)
+              fail($sformatf("RAISED reads 0x%08x, after rebuilds of subbands %0d and %0d that both raise",
+                             value, first, second));
+          end
+          streaming = 1'b0;
+        end
+      join
+      wait_idle();
+      raised_check(both, $sformatf("after rebuilds of subbands %0d and %0d", first, second));
+      status_check(pair ? 32'h11 : 32'h10, 32'h1F,
+                   $sformatf("after rebuilds of subbands %0d and %0d", first, second));
+      apb_write(ADDR_LAMBDA + 12'(4 * first), QUIET_LAMBDA, 1'b0);
+      apb_write(ADDR_LAMBDA + 12'(4 * second), QUIET_LAMBDA, 1'b0);
+      wait_idle();
+      raised_check(both, $sformatf("after rebuilds of subbands %0d and %0d without a raise", first, second));
+      if (pair)
+        note($sformatf("raised: subbands %0d and %0d arrived in %0d reads that changed, with a header error in every cycle",
+                       first, second, changes));
+      else
+        note($sformatf("raised: subbands %0d and %0d arrived in %0d reads that changed", first, second,
+                       changes));
+      if (pair == 0)
+        raised_clear_all();
+    end
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Resets
+  //--------------------------------------------------------------------------
+
+  // APB reset while raises are in flight, a report streams in and the
+  // precoder reads. Raises around the reset may or may not appear, so the
+  // check after it is that no other bit does. The held read in the first
+  // cycle after release returns zero.
+  task automatic raised_reset_apb();
+    logic [31:0] value;
+    logic [31:0] earlier;
+    bit error;
+    int slot;
+    int polls;
+
+    offer_beat(1'b1, 1'b1, 128'h1_0000_0000, 1'b1);
+    rpt_idle();
+    wait_idle();
+    apb_read(ADDR_RAISED, earlier);
+    status_check(32'h11, 32'h1F, "before the APB reset");
+
+    apb_write(ADDR_LAMBDA + 12'd8, RAISING_LAMBDA, 1'b0);
+    apb_write(ADDR_LAMBDA + 12'd12, RAISING_LAMBDA, 1'b0);
+    equal_channel();
+    fork
+      send_message(KIND_REPORT, 0, -1);
+      begin
+        while (apb_busy)
+          @(posedge pclk);
+        apb_busy = 1'b1;
+
+        // Reset in the access phase of the read after subband 2 shows
+        polls = 0;
+        do begin
+          @(posedge pclk);
+          #(APB_DRIVE_NS);
+          apb_setup(1'b0, ADDR_RAISED, 32'd0);
+          apb_complete(value, error);
+          if (++polls > 5000)
+            fail("the rebuild of subband 2 raised no pivot");
+        end while (!value[2]);
+        @(posedge pclk);
+        #(APB_DRIVE_NS);
+        apb_setup(1'b0, ADDR_RAISED, 32'd0);
+        @(posedge pclk);
+        #(APB_DRIVE_NS);
+        apb_penable = 1'b1;
+        #0.6;
+        presetn = 1'b0;
+        shadow_reset();
+        pc_ready_held = 1'b1;
+        #0.001;
+        if (apb_pready !== 1'b0)
+          fail("apb_pready still high after presetn fell in an access phase");
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+        apb_reset_release();
+
+        // Read started in the first pclk cycle after release
+        apb_setup(1'b0, ADDR_RAISED, 32'd0);
+        apb_complete(value, error);
+        if (error || apb_wait_cycles == 0)
+          fail($sformatf("the read of RAISED in the first cycle after presetn rose: pslverr %b after %0d wait states",
+                         error, apb_wait_cycles));
+        if (value !== 32'd0)
+          fail($sformatf("the held read of RAISED after presetn returned 0x%08x", value));
+        apb_busy = 1'b0;
+      end
+      begin
+        wait (presetn === 1'b0);
+        pc_read_subband(4, slot);
+        pc_read_subband(4, slot);
+      end
+    join
+    wait_idle();
+    pc_ready_held = 1'b0;
+    apb_read(ADDR_RAISED, value);
+    if ((value & ~32'h000C) != 0)
+      fail($sformatf("RAISED reads 0x%08x after presetn (0x%08x before), although only subbands 2 and 3 could raise around the reset",
+                     value, earlier));
+    status_check(32'h0, 32'h07, "after presetn");
+    note($sformatf("raised: RAISED 0x%08x before presetn, 0x%08x after", earlier, value));
+
+    // A raise after the reset arrives
+    raised_clear_all();
+    raise_subband(9);
+    raised_check(32'h200, "after a raise of subband 9 that followed presetn");
+    status_check(32'h10, 32'h1F, "after a raise of subband 9 that followed presetn");
+
+    // Both registers lost again, with the held read of STATUS
+    offer_beat(1'b1, 1'b1, 128'h1_0000_0000, 1'b1);
+    rpt_idle();
+    wait_idle();
+    fork
+      send_message(KIND_REPORT, 1, -1);
+      begin
+        while (apb_busy)
+          @(posedge pclk);
+        apb_busy = 1'b1;
+        clk_wait(40);
+        @(posedge clk);
+        #(period_ns * 0.37);
+        presetn = 1'b0;
+        shadow_reset();
+        pc_ready_held = 1'b1;
+        apb_reset_release();
+        apb_setup(1'b0, ADDR_STATUS, 32'd0);
+        apb_complete(value, error);
+        if (error || apb_wait_cycles == 0)
+          fail($sformatf("the read of STATUS in the first cycle after presetn rose: pslverr %b after %0d wait states",
+                         error, apb_wait_cycles));
+        if (value[4:0] !== 5'd0 || value[31:6] !== '0)
+          fail($sformatf("the held read of STATUS after presetn returned 0x%08x", value));
+        apb_busy = 1'b0;
+      end
+      begin
+        wait (presetn === 1'b0);
+        pc_read_subband(9, slot);
+      end
+    join
+    wait_idle();
+    pc_ready_held = 1'b0;
+    raised_check(32'h0, "after the second presetn");
+    status_check(32'h0, 32'h1F, "after the second presetn");
+  endtask
+
+  // Core reset in the middle of a report, with precoder requests in flight
+  task automatic raised_core_reset_cut(input int user, input int stop_after);
+    equal_channel();
+    send_message(KIND_REPORT, user, stop_after);
+    pc_acquire();
+    pc_req_valid = 1'b1;
+    pc_req_subband = 4'(user);
+    pc_req_row = 4'd0;
+    pc_req_col = 2'd0;
+    pc_req_last = 1'b1;
+    clk_wait(2);
+    core_reset_assert(1'b0);
+    pc_req_valid = 1'b0;
+    pc_req_last = 1'b0;
+    pc_busy = 1'b0;
+    core_reset_release();
+  endtask
+
+  // With no flag in flight, an access in the first pclk cycle after the
+  // core reset completes at once and reads what the registers held.
+  task automatic raised_reset_core();
+    logic [31:0] raised_before;
+    logic [31:0] status_before;
+    logic [31:0] raised_value;
+    logic [31:0] status_value;
+    bit error;
+
+    // Bits to keep, and HEADER_ERROR beside them
+    raised_clear_all();
+    raise_subband(4);
+    raise_subband(11);
+    offer_beat(1'b1, 1'b1, 128'h1_0000_0000, 1'b1);
+    rpt_idle();
+    wait_idle();
+    raised_before = 32'h0810;
+    status_before = 32'h11;
+    raised_check(raised_before, "before the core reset");
+    status_check(status_before, 32'h1F, "before the core reset");
+
+    raised_core_reset_cut(2, 40);
+    apb_access(1'b0, ADDR_RAISED, 32'd0, raised_value, error);
+    if (error || apb_wait_cycles != 0)
+      fail($sformatf("the read of RAISED in the first cycle after rst_n rose: pslverr %b after %0d wait states",
+                     error, apb_wait_cycles));
+    if (raised_value !== raised_before)
+      fail($sformatf("the read of RAISED in the first cycle after rst_n rose gave 0x%08x, expected 0x%08x",
+                     raised_value, raised_before));
+    status_check(status_before, 32'h1F, "straight after the core reset");
+    wait_idle();
+    raised_check(raised_before, "after the core reset");
+    status_check(status_before, 32'h1F, "after the core reset");
+
+    // The last transfer before a core reset can be taken again. Its bits are
+    // cleared first, so they come back together or not at all.
+    join_equal_users(0, 3);
+    raise_subband(13);
+    raised_check(raised_before | 32'h2000, "after a raise of subband 13");
+    apb_write(ADDR_RAISED, 32'h2000, 1'b0);
+    apb_write(ADDR_STATUS, 32'h10, 1'b0);
+    raised_check(raised_before, "after RAISED[13] was cleared");
+    status_check(32'h01, 32'h1F, "after PIVOT_RAISED was cleared");
+
+    raised_core_reset_cut(1, 90);
+    apb_access(1'b0, ADDR_STATUS, 32'd0, status_value, error);
+    if (error || apb_wait_cycles != 0)
+      fail($sformatf("the read of STATUS in the first cycle after rst_n rose: pslverr %b after %0d wait states",
+                     error, apb_wait_cycles));
+    if ((status_value[4:0] & 5'h0F) !== 5'h01)
+      fail($sformatf("the read of STATUS in the first cycle after rst_n rose gave 0x%08x", status_value));
+    apb_access(1'b0, ADDR_RAISED, 32'd0, raised_value, error);
+    if ((raised_value & ~32'h2000) !== raised_before ||
+        (status_value[PIVOT_RAISED] && !raised_value[13]))
+      fail($sformatf("RAISED reads 0x%08x after STATUS 0x%08x straight after the core reset, expected 0x%08x, or 0x%08x if the last transfer was taken again",
+                     raised_value, status_value, raised_before, raised_before | 32'h2000));
+    wait_idle();
+    apb_read(ADDR_RAISED, raised_value);
+    apb_read(ADDR_STATUS, status_value);
+    if ((raised_value & ~32'h2000) !== raised_before || (status_value[3:0] !== 4'h1) ||
+        status_value[PIVOT_RAISED] != raised_value[13])
+      fail($sformatf("after the core reset RAISED reads 0x%08x and STATUS 0x%08x, expected 0x%08x and 0x01, or 0x%08x and 0x11 if the last transfer was taken again",
+                     raised_value, status_value, raised_before, raised_before | 32'h2000));
+    if (raised_value[13])
+      note("raised: the last transfer before the core reset was taken again");
+    else
+      note("raised: the last transfer before the core reset was not taken again");
+  endtask
+
+  task automatic test_raised();
+    wait_idle();
+    join_equal_users(0, 3);
+    raised_check(32'h0, "after the joins");
+    status_check(32'h0, 32'h1F, "after the joins");
+    raised_every_subband();
+    raised_same_cycle(5);
+    raised_close_pairs();
+    raised_reset_apb();
+    raised_reset_core();
+  endtask
+
+  //--------------------------------------------------------------------------
   // Main
   //--------------------------------------------------------------------------
 
@@ -2044,6 +2655,13 @@
                      worst_error, worst_allowed));
     end
 
+    // The bench may hold twelve runs, so RAISED is checked in run errors, after a reset of both domains
+    // that starts it from the same state as a run of its own.
+    if (test_name == "errors") begin
+      initial_reset();
+      test_raised();
+    end
+
     clk_wait(8);
     note($sformatf("%0d cycles, %0d commits, %0d sessions", cycle, commit_total, session_count));
     finished = 1'b1;
