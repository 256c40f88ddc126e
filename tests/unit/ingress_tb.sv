// Unit test of the report ingress: framing, errors, staging back-pressure and resets
module ingress_tb;

  reg          clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          cfg_valid = 1'b0;
  reg          rpt_valid = 1'b0;
  reg          rpt_first = 1'b0;
  reg          rpt_last = 1'b0;
  reg  [127:0] rpt_data = 128'd0;
  wire         rpt_ready;
  wire         evt_valid;
  wire [1:0]   evt_kind;
  wire [3:0]   evt_user;
  reg          evt_ready = 1'b0;
  reg          stg_release = 1'b0;
  reg  [3:0]   stg_release_subband = 4'd0;
  wire         stg_wr_en;
  wire [6:0]   stg_wr_addr;
  wire [127:0] stg_wr_data;
  wire         flag_header_error;
  wire         flag_framing_error;

  giu_ingress dut (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .ready_rst_n         (core_rst_n),
    .scan_en             (1'b0),
    .cfg_valid           (cfg_valid),
    .rpt_valid           (rpt_valid),
    .rpt_first           (rpt_first),
    .rpt_last            (rpt_last),
    .rpt_data            (rpt_data),
    .rpt_ready           (rpt_ready),
    .evt_valid           (evt_valid),
    .evt_kind            (evt_kind),
    .evt_user            (evt_user),
    .evt_ready           (evt_ready),
    .stg_release         (stg_release),
    .stg_release_subband (stg_release_subband),
    .stg_wr_en           (stg_wr_en),
    .stg_wr_addr         (stg_wr_addr),
    .stg_wr_data         (stg_wr_data),
    .flag_header_error   (flag_header_error),
    .flag_framing_error  (flag_framing_error)
  );

  always #5 clk = ~clk;

  integer errors = 0;

  task automatic fail(input string what);
    errors = errors + 1;
    $display("FAIL at %0t: %s", $time, what);
  endtask

  // Beats to send: {first, last, data}
  reg [129:0] beats [$];
  // Expected events: {kind, user}, and the payload of joins and reports
  reg [5:0]   expected_events [$];
  reg [127:0] expected_payload [$];
  integer     expected_header_errors = 0;
  integer     expected_framing_errors = 0;
  integer     seen_header_errors = 0;
  integer     seen_framing_errors = 0;
  integer     message_number = 0;

  function automatic [127:0] payload_word(input integer message, input integer entry);
    payload_word = {message[15:0], entry[15:0], 32'hc0ffee00 ^ message, 32'h5a5a0000 + entry, message[15:0], entry[15:0]};
  endfunction

  task automatic push_header(input [1:0] kind, input [3:0] user, input last);
    beats.push_back({1'b1, last, 120'd0, user, 2'b00, kind});
  endtask

  task automatic push_body(input integer message, input integer count, input last_at_end);
    integer e;
    for (e = 0; e < count; e = e + 1)
      beats.push_back({1'b0, (last_at_end && e == count - 1), payload_word(message, e)});
  endtask

  task automatic good_update(input [1:0] kind, input [3:0] user);
    integer e;
    message_number = message_number + 1;
    push_header(kind, user, 1'b0);
    push_body(message_number, 128, 1'b1);
    expected_events.push_back({kind, user});
    for (e = 0; e < 128; e = e + 1)
      expected_payload.push_back(payload_word(message_number, e));
  endtask

  task automatic good_leave(input [3:0] user);
    push_header(2'd2, user, 1'b1);
    expected_events.push_back({2'd2, user});
  endtask

  // Stream driver, with random gaps
  integer     gap_percent = 30;
  reg         drive_enable = 1'b1;
  reg [129:0] next_beat;

  always @(posedge clk) begin
    if (rpt_valid && rpt_ready)
      void'(beats.pop_front());
    if (rpt_valid && !rpt_ready) begin
      rpt_valid <= 1'b1;
    end else if (beats.size() > 0 && drive_enable && ($urandom % 100) >= gap_percent) begin
      next_beat = beats[0];
      rpt_valid <= 1'b1;
      rpt_first <= next_beat[129];
      rpt_last <= next_beat[128];
      rpt_data <= next_beat[127:0];
    end else begin
      rpt_valid <= 1'b0;
    end
  end

  // Staging buffer model
  reg [127:0] staging [0:127];

  always @(posedge clk) begin
    if (stg_wr_en)
      staging[stg_wr_addr] <= stg_wr_data;
  end

  // Gram stage model: takes an event, then reads and releases one subband at a time
  integer release_interval = 20;
  reg     events_taken_enable = 1'b1;
  reg [5:0] taken;
  reg [127:0] current [0:127];
  integer events_seen = 0;
  reg     gram_busy = 1'b0;

  always @(negedge clk) begin
    evt_ready <= events_taken_enable && !gram_busy && (($urandom % 4) != 0);
  end

  initial begin : gram_stage
    integer s;
    integer g;
    integer w;
    forever begin
      @(posedge clk);
      if (evt_valid && evt_ready && core_rst_n) begin
        taken = {evt_kind, evt_user};
        gram_busy = (evt_kind != 2'd2);
        events_seen = events_seen + 1;
        if (expected_events.size() == 0) begin
          fail("unexpected event");
        end else begin
          if (taken != expected_events[0])
            fail($sformatf("event %h, expected %h", taken, expected_events[0]));
          void'(expected_events.pop_front());
        end
        if (taken[5:4] != 2'd2) begin
          for (w = 0; w < 128; w = w + 1)
            current[w] = expected_payload.pop_front();
          for (s = 0; s < 16; s = s + 1) begin
            repeat (release_interval) @(posedge clk);
            for (g = 0; g < 8; g = g + 1) begin
              if (staging[s*8 + g] !== current[s*8 + g])
                fail($sformatf("staging entry %0d holds %h, expected %h", s*8 + g, staging[s*8 + g], current[s*8 + g]));
            end
            @(negedge clk);
            stg_release <= 1'b1;
            stg_release_subband <= s[3:0];
            @(negedge clk);
            stg_release <= 1'b0;
          end
          gram_busy = 1'b0;
        end
      end
    end
  end

  // Flag counting
  always @(posedge clk) begin
    if (flag_header_error)
      seen_header_errors = seen_header_errors + 1;
    if (flag_framing_error)
      seen_framing_errors = seen_framing_errors + 1;
  end

  // Ready must fall with the reset itself
  always @(negedge core_rst_n) begin
    #1;
    if (rpt_ready !== 1'b0)
      fail("rpt_ready high during reset");
  end

  task automatic wait_drained(input integer limit);
    integer n;
    n = 0;
    while ((beats.size() > 0 || expected_events.size() > 0 || gram_busy) && n < limit) begin
      @(posedge clk);
      n = n + 1;
    end
    if (n >= limit)
      fail($sformatf("stream did not drain, %0d beats and %0d events left", beats.size(), expected_events.size()));
    repeat (400) @(posedge clk);
  endtask

  task automatic check_flags(input string phase);
    if (seen_header_errors != expected_header_errors)
      fail($sformatf("%s: %0d header errors, expected %0d", phase, seen_header_errors, expected_header_errors));
    if (seen_framing_errors != expected_framing_errors)
      fail($sformatf("%s: %0d framing errors, expected %0d", phase, seen_framing_errors, expected_framing_errors));
  endtask

  initial begin : stimulus
    integer n;
    integer stalled;

    repeat (5) @(posedge clk);
    @(negedge clk);
    core_rst_n <= 1'b1;

    // Nothing accepted before the configuration
    repeat (10) @(posedge clk);
    if (rpt_ready)
      fail("rpt_ready before cfg_valid");
    @(negedge clk);
    cfg_valid <= 1'b1;

    // Ordinary messages, back to back
    good_update(2'd1, 4'd3);
    good_update(2'd3, 4'd3);
    good_leave(4'd3);
    good_update(2'd1, 4'd7);
    good_update(2'd1, 4'd9);
    wait_drained(40000);
    check_flags("ordinary");

    // Bad headers
    beats.push_back({1'b1, 1'b1, 128'd0});
    expected_header_errors = expected_header_errors + 1;
    beats.push_back({1'b1, 1'b0, 120'd1, 8'h31});
    push_body(99, 5, 1'b1);
    expected_header_errors = expected_header_errors + 1;
    beats.push_back({1'b1, 1'b1, 120'd0, 8'h36});
    expected_header_errors = expected_header_errors + 1;
    good_leave(4'd5);
    wait_drained(40000);
    check_flags("headers");

    // Early last, missing last, first inside a message, stray beat
    message_number = message_number + 1;
    push_header(2'd1, 4'd1, 1'b0);
    push_body(message_number, 40, 1'b1);
    expected_framing_errors = expected_framing_errors + 1;
    message_number = message_number + 1;
    push_header(2'd1, 4'd2, 1'b0);
    push_body(message_number, 128, 1'b0);
    push_body(message_number, 3, 1'b0);
    expected_framing_errors = expected_framing_errors + 1;
    good_leave(4'd6);
    message_number = message_number + 1;
    push_header(2'd3, 4'd4, 1'b0);
    push_body(message_number, 17, 1'b0);
    expected_framing_errors = expected_framing_errors + 1;
    good_update(2'd3, 4'd8);
    push_body(77, 1, 1'b0);
    expected_framing_errors = expected_framing_errors + 1;
    push_body(78, 2, 1'b1);
    good_leave(4'd10);
    push_header(2'd2, 4'd11, 1'b0);
    expected_framing_errors = expected_framing_errors + 1;
    push_body(79, 1, 1'b1);
    good_update(2'd1, 4'd12);
    wait_drained(60000);
    check_flags("framing");

    // A full event queue holds headers back
    events_taken_enable <= 1'b0;
    repeat (20) @(posedge clk);
    for (n = 0; n < 5; n = n + 1)
      good_leave(n[3:0]);
    repeat (200) @(posedge clk);
    if (beats.size() != 1)
      fail($sformatf("%0d leave headers left with a full queue, expected 1", beats.size()));
    stalled = 0;
    for (n = 0; n < 50; n = n + 1) begin
      @(posedge clk);
      if (rpt_valid && !rpt_ready)
        stalled = stalled + 1;
    end
    if (stalled < 40)
      fail("fifth header not held back");
    events_taken_enable <= 1'b1;
    wait_drained(20000);

    // Slow release stalls channel beats, and the data stays intact
    release_interval = 200;
    good_update(2'd1, 4'd13);
    good_update(2'd3, 4'd13);
    good_update(2'd3, 4'd14);
    wait_drained(200000);
    release_interval = 20;
    check_flags("slow release");

    // Core reset in the middle of a report
    message_number = message_number + 1;
    push_header(2'd1, 4'd15, 1'b0);
    push_body(message_number, 128, 1'b1);
    n = 0;
    while (beats.size() > 70 && n < 10000) begin
      @(posedge clk);
      n = n + 1;
    end
    @(negedge clk);
    #2 core_rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    core_rst_n <= 1'b1;
    good_leave(4'd1);
    good_update(2'd1, 4'd2);
    wait_drained(60000);
    check_flags("reset");

    if (events_seen != 20)
      fail($sformatf("%0d events, expected 20", events_seen));
    if (errors == 0)
      $display("PASS ingress_tb");
    else
      $display("FAIL ingress_tb with %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL ingress_tb watchdog");
    $finish;
  end

endmodule
