// Drift monitor: shared update count, count-limit phases and the pending rebuild set
module giu_drift (
  input             clk,
  input             core_rst_n,
  input             scan_en,

  input      [15:0] cfg_limit,
  input      [15:0] cfg_rebuild_req,

  input             event_taken,
  input             pass_discard,
  input      [3:0]  pass_discard_subband,
  input             rb_release,
  input      [3:0]  rb_release_subband,

  output reg [15:0] rb_pending,
  output reg [3:0]  rb_lowest
);

  // Count phase, restarted when the limit changes
  reg  [15:0] phase;
  reg  [15:0] phase_next;
  reg  [15:0] limit_seen;
  reg  [15:0] match_next;
  reg  [15:0] target [0:15];
  wire [15:0] phase_plus = phase + 16'd1;

  integer s;

  // Count gate
  // The phase can move only on a reset, a new limit or a taken event. phase_next and match_next
  // follow it one and two cycles later, so the gate stays open for two cycles after each move.
  wire       phase_load = !core_rst_n || limit_seen != cfg_limit || event_taken;
  reg  [1:0] phase_moved;
  wire       count_clk;

  always @(posedge clk) begin
    if (!core_rst_n)
      phase_moved <= 2'b11;
    else
      phase_moved <= {phase_moved[0], phase_load};
  end

  giu_icg u_count_icg (
    .clk     (clk),
    .en      (phase_load || phase_moved != 2'b00),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  // Events are at least sixteen cycles apart, so the next phase and its matches are
  // precomputed a cycle or two ahead instead of sitting behind the increment.
  always @(posedge count_clk) begin
    for (s = 0; s < 16; s = s + 1)
      target[s] <= (cfg_limit * s[15:0]) >> 4;
    phase_next <= (phase_plus == cfg_limit) ? 16'd0 : phase_plus;
    for (s = 0; s < 16; s = s + 1)
      match_next[s] <= (phase_next == target[s]);
  end

  always @(posedge count_clk) begin
    if (!core_rst_n) begin
      phase      <= 16'd0;
      limit_seen <= cfg_limit;
    end else begin
      limit_seen <= cfg_limit;
      if (limit_seen != cfg_limit)
        phase <= 16'd0;
      else if (event_taken)
        phase <= phase_next;
    end
  end

  // Pending set
  reg [15:0] release_mask;
  reg [15:0] set_mask;

  always @(*) begin
    release_mask = 16'd0;
    if (rb_release)
      release_mask[rb_release_subband] = 1'b1;
    set_mask = cfg_rebuild_req;
    if (event_taken)
      set_mask = set_mask | match_next;
    if (pass_discard)
      set_mask[pass_discard_subband] = 1'b1;
  end

  // Pending gate
  wire pending_clk;

  giu_icg u_pending_icg (
    .clk     (clk),
    .en      (!core_rst_n || rb_pending != 16'd0 || cfg_rebuild_req != 16'd0 || pass_discard || event_taken),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always @(posedge pending_clk) begin
    if (!core_rst_n)
      rb_pending <= 16'd0;
    else
      rb_pending <= (rb_pending & ~release_mask) | set_mask;
  end

  always @(*) begin
    rb_lowest = 4'd0;
    for (s = 15; s >= 0; s = s - 1)
      if (rb_pending[s])
        rb_lowest = s[3:0];
  end

endmodule
