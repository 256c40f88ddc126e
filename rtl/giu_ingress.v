// Report stream ingress.
// Accepted beats are registered first and decoded one cycle later, where a header
// becomes an event and channel beats are written to the staging buffer. The ready
// output is a register, so it is computed a cycle ahead from the position of the next
// expected beat, the free staging subbands and the room left in the event queue.
// After a reset, a bad header or a framing error, beats are dropped until rpt_first.
module giu_ingress (
  input          clk,
  input          core_rst_n,
  input          ready_rst_n,
  input          scan_en,
  input          cfg_valid,

  input          rpt_valid,
  input          rpt_first,
  input          rpt_last,
  input  [127:0] rpt_data,
  output         rpt_ready,

  output         evt_valid,
  output [1:0]   evt_kind,
  output [3:0]   evt_user,
  input          evt_ready,

  input          stg_release,
  input  [3:0]   stg_release_subband,

  output         stg_wr_en,
  output [6:0]   stg_wr_addr,
  output [127:0] stg_wr_data,

  output reg     flag_header_error,
  output reg     flag_framing_error
);

  localparam [1:0] KIND_LEAVE = 2'd2;

  localparam [1:0] MODE_HUNT = 2'd0;
  localparam [1:0] MODE_IDLE = 2'd1;
  localparam [1:0] MODE_BODY = 2'd2;

  // Acceptance stage
  reg        ready_q;
  reg  [7:0] entry_count;
  reg        after_last;
  wire       accept;
  reg  [7:0] entry_count_next;
  wire       after_last_next;

  // The port AND takes its own copy of the reset and drives nothing else, because core_rst_n
  // arrives late through its buffer tree. Acceptance uses core_rst_n and gives the same value,
  // since the two copies differ only in a cycle when ready_q is still low.
  assign rpt_ready = ready_q & ready_rst_n;
  assign accept = rpt_valid & ready_q & core_rst_n;

  // Entry of the next channel beat, bit 7 set when none is expected
  always @(*) begin
    entry_count_next = entry_count;
    if (accept) begin
      if (rpt_first)
        entry_count_next = 8'd0;
      else if (!entry_count[7])
        entry_count_next = entry_count + 8'd1;
    end
  end

  assign after_last_next = accept ? rpt_last : after_last;

  // Beat register
  reg         beat_valid;
  reg         beat_first;
  reg         beat_last;
  reg  [6:0]  beat_entry;
  reg  [127:0] beat_data;
  wire        beat_clk;
  wire        data_clk;

  always @(posedge clk) begin
    if (!core_rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;
  end

  // The gate takes ready_q rather than the accept, so the late rpt_valid input reaches no
  // enable. The beat fields are read only under beat_valid, which follows an accept.
  giu_icg u_beat_icg (
    .clk     (clk),
    .en      (ready_q | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always @(posedge beat_clk) begin
    if (!core_rst_n) begin
      entry_count <= 8'd128;
      after_last <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_entry <= 7'd0;
    end else begin
      entry_count <= entry_count_next;
      after_last <= after_last_next;
      beat_first <= rpt_first;
      beat_last <= rpt_last;
      beat_entry <= entry_count[6:0];
    end
  end

  giu_icg u_data_icg (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always @(posedge data_clk) begin
    beat_data <= rpt_data;
  end

  // Header decode
  wire [1:0] header_kind;
  wire [3:0] header_user;
  wire       header_ok;

  assign header_kind = beat_data[1:0];
  assign header_user = beat_data[7:4];
  assign header_ok = (beat_data[127:8] == 120'd0) && (beat_data[3:2] == 2'd0) && (header_kind != 2'd0);

  // Message framing
  reg  [1:0] mode;
  reg  [1:0] message_kind;
  reg  [3:0] message_user;
  reg  [1:0] mode_next;
  reg        enqueue;
  reg        claim;
  reg        write_beat;
  reg        header_error;
  reg        framing_error;

  always @(*) begin
    mode_next = mode;
    enqueue = 1'b0;
    claim = 1'b0;
    write_beat = 1'b0;
    header_error = 1'b0;
    framing_error = 1'b0;
    if (beat_valid) begin
      if (beat_first) begin
        if (mode == MODE_BODY)
          framing_error = 1'b1;
        if (!header_ok) begin
          header_error = 1'b1;
          mode_next = MODE_HUNT;
        end else if (header_kind == KIND_LEAVE) begin
          if (beat_last) begin
            enqueue = 1'b1;
            mode_next = MODE_IDLE;
          end else begin
            framing_error = 1'b1;
            mode_next = MODE_HUNT;
          end
        end else if (beat_last) begin
          framing_error = 1'b1;
          mode_next = MODE_IDLE;
        end else begin
          mode_next = MODE_BODY;
        end
      end else if (mode == MODE_IDLE) begin
        framing_error = 1'b1;
        mode_next = MODE_HUNT;
      end else if (mode == MODE_BODY) begin
        write_beat = 1'b1;
        if (beat_entry == 7'd127) begin
          if (beat_last) begin
            enqueue = 1'b1;
            claim = 1'b1;
            mode_next = MODE_IDLE;
          end else begin
            framing_error = 1'b1;
            mode_next = MODE_HUNT;
          end
        end else if (beat_last) begin
          framing_error = 1'b1;
          mode_next = MODE_IDLE;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      flag_header_error <= 1'b0;
      flag_framing_error <= 1'b0;
    end else begin
      flag_header_error <= header_error;
      flag_framing_error <= framing_error;
    end
  end

  // Framing state, free subbands and event queue
  // These change only on a decoded beat, a staging release or a pop, and a pop needs a queued event.
  wire       decode_clk;
  reg  [2:0] count;

  giu_icg u_decode_icg (
    .clk     (clk),
    .en      (beat_valid | stg_release | (count != 3'd0) | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (decode_clk)
  );

  always @(posedge decode_clk) begin
    if (!core_rst_n) begin
      mode <= MODE_HUNT;
      message_kind <= 2'd0;
      message_user <= 4'd0;
    end else begin
      mode <= mode_next;
      if (beat_valid && beat_first) begin
        message_kind <= header_kind;
        message_user <= header_user;
      end
    end
  end

  // Staging writes
  assign stg_wr_en = write_beat;
  assign stg_wr_addr = beat_entry;
  assign stg_wr_data = beat_data;

  // Staging subbands free for the next report
  reg  [15:0] free;
  reg  [15:0] free_next;

  always @(*) begin
    free_next = free;
    if (claim)
      free_next = 16'd0;
    else if (stg_release)
      free_next[stg_release_subband] = 1'b1;
  end

  always @(posedge decode_clk) begin
    if (!core_rst_n)
      free <= 16'hffff;
    else
      free <= free_next;
  end

  // Event queue
  reg  [5:0] queue [0:3];
  reg  [1:0] write_pointer;
  reg  [1:0] read_pointer;
  wire       pop;
  wire [1:0] event_kind;
  wire [3:0] event_user;

  assign pop = evt_valid & evt_ready;
  assign event_kind = beat_first ? header_kind : message_kind;
  assign event_user = beat_first ? header_user : message_user;

  always @(posedge decode_clk) begin
    if (!core_rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (enqueue)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count + {2'd0, enqueue} - {2'd0, pop};
    end
  end

  always @(posedge decode_clk) begin
    if (enqueue)
      queue[write_pointer] <= {event_kind, event_user};
  end

  assign evt_valid = (count != 3'd0);
  assign evt_kind = queue[read_pointer][5:4];
  assign evt_user = queue[read_pointer][3:0];

  // Ready for the next cycle
  // Every beat that carries rpt_last may enqueue an event, so such a beat still in
  // the beat register or being accepted now holds a queue slot until it is decoded.
  wire [2:0] reserved;
  wire       room_next;
  wire       channel_free_next;
  wire       ready_next;

  assign reserved = count - {2'd0, pop} + {2'd0, beat_valid & beat_last} + {2'd0, accept & rpt_last};
  assign room_next = (reserved <= 3'd3);
  assign channel_free_next = after_last_next || entry_count_next[7] || free_next[entry_count_next[6:3]];
  assign ready_next = cfg_valid && room_next && channel_free_next;

  always @(posedge clk) begin
    if (!core_rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= ready_next;
  end

endmodule
