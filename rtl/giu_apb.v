// APB registers and the crossings between the APB and core domains.
// Register writes mark an item dirty, and dirty items are sent to the core one at a
// time as held data qualified by a toggle request. The core applies an item four
// cycles after capture and acknowledges it then. After either reset the whole set is
// sent again between a start and an end marker, and the core holds cfg_valid low until
// the end marker arrives. Flag events return the same way into the sticky STATUS bits.
module giu_apb (
  input             apb_clk,
  input             apb_rst_n,
  input             apb_ready_rst_n,
  input             clk,
  input             core_rst_n,
  input             scan_en,

  input             apb_psel,
  input             apb_penable,
  input             apb_pwrite,
  input      [11:0] apb_paddr,
  input      [31:0] apb_pwdata,
  output reg [31:0] apb_prdata,
  output            apb_pready,
  output reg        apb_pslverr,

  output            cfg_valid,
  output [255:0]    cfg_lambda,
  output [95:0]     cfg_chexp,
  output [15:0]     cfg_floor,
  output [15:0]     cfg_limit,
  output reg [15:0] cfg_rebuild_req,
  output reg        sts_irq,

  input             flag_header_error,
  input             flag_framing_error,
  input             flag_event_error,
  input             flag_pass_discarded,
  input             flag_pivot_raised
);

  localparam [31:0] ID_VALUE = 32'h47495501;

  localparam [1:0] ITEM_REGISTER = 2'd0;
  localparam [1:0] ITEM_CLEAR    = 2'd1;
  localparam [1:0] ITEM_START    = 2'd2;
  localparam [1:0] ITEM_END      = 2'd3;

  // Item indices: 0-15 LAMBDA, 16-31 CHEXP, 32 FLOOR, 33 LIMIT, 34 CTRL
  localparam ITEMS = 35;

  // Signals crossing between the domains
  reg          config_request;
  reg  [1:0]   send_kind;
  reg  [5:0]   send_index;
  reg  [15:0]  send_data;
  reg          config_ack;
  reg          core_need;
  reg          status_request;
  reg  [4:0]   status_hold;
  reg          status_ack;

  // APB registers
  reg  [7:0]   ctrl;
  reg  [4:0]   status_flags;
  reg  [15:0]  floor_value;
  reg  [15:0]  limit_value;
  reg  [255:0] lambda_value;
  reg  [95:0]  chexp_value;

  // Address decode
  wire [9:0] word;
  wire       is_id;
  wire       is_ctrl;
  wire       is_status;
  wire       is_floor;
  wire       is_limit;
  wire       is_lambda;
  wire       is_chexp;
  wire       mapped;
  wire [3:0] subband;

  assign word = apb_paddr[11:2];
  assign is_id = (word == 10'h000);
  assign is_ctrl = (word == 10'h001);
  assign is_status = (word == 10'h002);
  assign is_floor = (word == 10'h003);
  assign is_limit = (word == 10'h004);
  assign is_lambda = (word[9:4] == 6'b000100);
  assign is_chexp = (word[9:4] == 6'b000110);
  assign subband = word[3:0];
  assign mapped = is_id | is_ctrl | is_status | is_floor | is_limit | is_lambda | is_chexp;

  // Read data and error, loaded in the setup phase and while the access waits
  reg         pready_q;

  // The ready falls with presetn itself, so no transfer completes into a reset. The port AND
  // has its own copy of the reset and drives only the port, and the access logic uses the
  // same value built from apb_rst_n.
  wire        pready = pready_q & apb_rst_n;

  assign apb_pready = pready_q & apb_ready_rst_n;

  wire        setup = apb_psel & ~(apb_penable & pready);
  wire        access = apb_psel & apb_penable & pready;
  wire        refused;
  reg  [31:0] read_value;
  wire        config_pending;

  assign refused = ~mapped
                 | (apb_pwrite & is_lambda & (apb_pwdata[15:0] == 16'd0))
                 | (apb_pwrite & is_limit & (apb_pwdata[15:0] < 16'd16));

  always @(*) begin
    read_value = 32'd0;
    if (is_id)
      read_value = ID_VALUE;
    if (is_ctrl)
      read_value[7:0] = ctrl;
    if (is_status)
      read_value[5:0] = {config_pending, status_flags};
    if (is_floor)
      read_value[15:0] = floor_value;
    if (is_limit)
      read_value[15:0] = limit_value;
    if (is_lambda)
      read_value[15:0] = lambda_value[subband*16 +: 16];
    if (is_chexp)
      read_value[5:0] = chexp_value[subband*6 +: 6];
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      pready_q <= 1'b1;
      if (setup) begin
        apb_pslverr <= refused;
        apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      end
    end
  end

  // Register writes
  integer entry;
  wire write = access & apb_pwrite & ~apb_pslverr;
  wire register_clk;

  giu_icg u_register_icg (
    .clk     (apb_clk),
    .en      (write | ~apb_rst_n),
    .test_en (scan_en),
    .gclk    (register_clk)
  );

  always @(posedge register_clk) begin
    if (!apb_rst_n) begin
      ctrl <= 8'd0;
      floor_value <= 16'd0;
      limit_value <= 16'h0100;
      lambda_value <= {16{16'h0100}};
      chexp_value <= 96'd0;
    end else begin
      if (is_ctrl)
        ctrl <= apb_pwdata[7:0];
      if (is_floor)
        floor_value <= apb_pwdata[15:0];
      if (is_limit)
        limit_value <= apb_pwdata[15:0];
      for (entry = 0; entry < 16; entry = entry + 1) begin
        if (is_lambda && subband == entry[3:0])
          lambda_value[entry*16 +: 16] <= apb_pwdata[15:0];
        if (is_chexp && subband == entry[3:0])
          chexp_value[entry*6 +: 6] <= apb_pwdata[5:0];
      end
    end
  end

  // Items marked by this write
  reg  [ITEMS-1:0] write_marks;

  always @(*) begin
    write_marks = {ITEMS{1'b0}};
    if (write) begin
      if (is_lambda)
        write_marks[{2'b00, subband}] = 1'b1;
      if (is_chexp)
        write_marks[{2'b01, subband}] = 1'b1;
      if (is_floor)
        write_marks[32] = 1'b1;
      if (is_limit)
        write_marks[33] = 1'b1;
      if (is_ctrl)
        write_marks[34] = 1'b1;
    end
  end

  wire [4:0] write_clears = (write & is_status) ? apb_pwdata[4:0] : 5'd0;

  // Status flags from the core
  wire       status_request_sync;
  wire       status_arrival = (status_request_sync != status_ack);

  giu_sync u_status_request_sync (
    .clk (apb_clk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  // A new flag wins over a clear in the same cycle
  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      status_ack <= status_request_sync;
      status_flags <= 5'd0;
    end else begin
      status_ack <= status_request_sync;
      if (status_arrival)
        status_flags <= (status_flags & ~write_clears) | status_hold;
      else
        status_flags <= status_flags & ~write_clears;
    end
  end

  // Configuration sender
  wire             config_ack_sync;
  wire             core_need_sync;
  reg  [ITEMS-1:0] dirty;
  reg  [4:0]       clear_pending;
  reg              start_pending;
  reg              resending;
  reg              end_in_flight;
  reg  [1:0]       settle;
  wire             link_idle = (config_request == config_ack_sync);

  giu_sync u_config_ack_sync (
    .clk (apb_clk),
    .d   (config_ack),
    .q   (config_ack_sync)
  );

  giu_sync u_core_need_sync (
    .clk (apb_clk),
    .d   (core_need),
    .q   (core_need_sync)
  );

  // Lowest dirty item and its value
  reg  [5:0]  next_index;
  reg  [15:0] next_value;
  integer     i;

  always @(*) begin
    next_index = 6'd0;
    for (i = ITEMS - 1; i >= 0; i = i - 1) begin
      if (dirty[i])
        next_index = i[5:0];
    end
  end

  always @(*) begin
    if (next_index < 6'd16)
      next_value = lambda_value[next_index[3:0]*16 +: 16];
    else if (next_index < 6'd32)
      next_value = {{10{chexp_value[next_index[3:0]*6 + 5]}}, chexp_value[next_index[3:0]*6 +: 6]};
    else if (next_index == 6'd32)
      next_value = floor_value;
    else if (next_index == 6'd33)
      next_value = limit_value;
    else
      next_value = {8'd0, ctrl};
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      config_request <= 1'b0;
      dirty <= {ITEMS{1'b0}};
      clear_pending <= 5'd0;
      start_pending <= 1'b1;
      resending <= 1'b0;
      end_in_flight <= 1'b0;
      settle <= 2'd0;
    end else begin
      dirty <= dirty | write_marks;
      clear_pending <= clear_pending | write_clears;
      if (settle != 2'd0)
        settle <= settle - 2'd1;
      if (link_idle) begin
        if (end_in_flight) begin
          end_in_flight <= 1'b0;
          settle <= 2'd3;
        end else if (start_pending) begin
          start_pending <= 1'b0;
          resending <= 1'b1;
          dirty <= {ITEMS{1'b1}};
          send_kind <= ITEM_START;
          config_request <= ~config_request;
        end else if (dirty != {ITEMS{1'b0}}) begin
          dirty <= (dirty & ~({{(ITEMS-1){1'b0}}, 1'b1} << next_index)) | write_marks;
          send_kind <= ITEM_REGISTER;
          send_index <= next_index;
          send_data <= next_value;
          config_request <= ~config_request;
        end else if (clear_pending != 5'd0) begin
          clear_pending <= write_clears;
          send_kind <= ITEM_CLEAR;
          send_data <= {11'd0, clear_pending};
          config_request <= ~config_request;
        end else if (resending) begin
          resending <= 1'b0;
          end_in_flight <= 1'b1;
          send_kind <= ITEM_END;
          config_request <= ~config_request;
        end else if (core_need_sync && settle == 2'd0) begin
          start_pending <= 1'b1;
        end
      end
    end
  end

  assign config_pending = start_pending | resending | end_in_flight | ~link_idle
                        | (dirty != {ITEMS{1'b0}}) | (clear_pending != 5'd0);

  // Core side of the configuration link
  localparam [1:0] CORE_WAIT_START = 2'd0;
  localparam [1:0] CORE_RECEIVING  = 2'd1;
  localparam [1:0] CORE_VALID      = 2'd2;

  wire        apb_running;
  wire        config_request_sync;
  reg  [1:0]  core_state;
  reg         core_fresh;
  reg         item_pending;
  reg  [1:0]  item_age;
  reg  [1:0]  item_kind;
  reg  [5:0]  item_index;
  reg  [15:0] item_data;
  wire        apply;

  giu_sync u_apb_reset_sync (
    .clk (clk),
    .d   (apb_rst_n),
    .q   (apb_running)
  );

  giu_sync u_config_request_sync (
    .clk (clk),
    .d   (config_request),
    .q   (config_request_sync)
  );

  // Capture, hold four cycles, then apply and acknowledge
  assign apply = item_pending & (item_age == 2'd3);

  always @(posedge clk) begin
    if (!core_rst_n || !apb_running) begin
      config_ack <= config_request_sync;
      item_pending <= 1'b0;
      item_age <= 2'd0;
    end else if (item_pending) begin
      item_age <= item_age + 2'd1;
      if (apply) begin
        item_pending <= 1'b0;
        config_ack <= ~config_ack;
      end
    end else if (config_request_sync != config_ack) begin
      item_pending <= 1'b1;
      item_age <= 2'd0;
    end
  end

  // Held data, stable until the acknowledge
  wire item_clk;

  giu_icg u_item_icg (
    .clk     (clk),
    .en      (!item_pending && config_request_sync != config_ack),
    .test_en (scan_en),
    .gclk    (item_clk)
  );

  always @(posedge item_clk) begin
    if (!item_pending && config_request_sync != config_ack) begin
      item_kind <= send_kind;
      item_index <= send_index;
      item_data <= send_data;
    end
  end

  // Core copy of the configuration
  integer copy_entry;
  reg  [255:0] core_lambda;
  reg  [95:0]  core_chexp;
  reg  [15:0]  core_floor;
  reg  [15:0]  core_limit;
  reg  [4:0]   core_ctrl;
  wire         apply_register = apply & (item_kind == ITEM_REGISTER);
  wire         copy_clk;

  giu_icg u_copy_icg (
    .clk     (clk),
    .en      (apply_register | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (copy_clk)
  );

  always @(posedge copy_clk) begin
    if (!core_rst_n) begin
      core_lambda <= {16{16'h0100}};
      core_chexp <= 96'd0;
      core_floor <= 16'd0;
      core_limit <= 16'h0100;
      core_ctrl <= 5'd0;
    end else if (item_index < 6'd32) begin
      for (copy_entry = 0; copy_entry < 16; copy_entry = copy_entry + 1) begin
        if (item_index == copy_entry[5:0])
          core_lambda[copy_entry*16 +: 16] <= item_data;
        if (item_index == copy_entry[5:0] + 6'd16)
          core_chexp[copy_entry*6 +: 6] <= item_data[5:0];
      end
    end else if (item_index == 6'd32) begin
      core_floor <= item_data;
    end else if (item_index == 6'd33) begin
      core_limit <= item_data;
    end else begin
      core_ctrl <= item_data[4:0];
    end
  end

  // Rebuild requests for a changed LAMBDA or CHEXP
  // After a core reset every mask is empty, so values arriving with the first
  // resend need no rebuild. After an APB reset alone they do.
  wire [15:0] old_lambda = core_lambda[item_index[3:0]*16 +: 16];
  wire [5:0]  old_chexp = core_chexp[item_index[3:0]*6 +: 6];
  wire        changed = (item_index < 6'd16) ? (old_lambda != item_data) : (old_chexp != item_data[5:0]);

  // A request is a one-cycle pulse. The nonzero term clocks the cycle after it, which clears it.
  wire rebuild_clk;

  giu_icg u_rebuild_icg (
    .clk     (clk),
    .en      (apply_register | (cfg_rebuild_req != 16'd0) | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (rebuild_clk)
  );

  always @(posedge rebuild_clk) begin
    if (!core_rst_n) begin
      cfg_rebuild_req <= 16'd0;
    end else begin
      cfg_rebuild_req <= 16'd0;
      if (apply_register && item_index < 6'd32 && changed && !core_fresh)
        cfg_rebuild_req[item_index[3:0]] <= 1'b1;
    end
  end

  // Resend tracking
  always @(posedge clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_WAIT_START;
      core_fresh <= 1'b1;
    end else if (!apb_running) begin
      core_state <= CORE_WAIT_START;
    end else if (apply && item_kind == ITEM_START) begin
      core_state <= CORE_RECEIVING;
    end else if (apply && item_kind == ITEM_END && core_state == CORE_RECEIVING) begin
      core_state <= CORE_VALID;
      core_fresh <= 1'b0;
    end
  end

  // The need level crosses to pclk from a register of its own, so no state change can glitch it
  always @(posedge clk) begin
    if (!core_rst_n)
      core_need <= 1'b1;
    else
      core_need <= (core_state != CORE_VALID);
  end

  assign cfg_valid = (core_state == CORE_VALID) & apb_running;

  assign cfg_lambda = core_lambda;
  assign cfg_chexp = core_chexp;
  assign cfg_floor = core_floor;
  assign cfg_limit = core_limit;

  // Core copy of the flags and the interrupt
  wire [4:0] flag_events = {flag_pivot_raised, flag_pass_discarded, flag_event_error,
                            flag_framing_error, flag_header_error};
  reg  [4:0] core_flags;
  wire [4:0] flag_clears = (apply && item_kind == ITEM_CLEAR) ? item_data[4:0] : 5'd0;

  always @(posedge clk) begin
    if (!core_rst_n || !apb_running) begin
      core_flags <= 5'd0;
      sts_irq <= 1'b0;
    end else begin
      core_flags <= (core_flags & ~flag_clears) | flag_events;
      sts_irq <= ((core_flags & core_ctrl) != 5'd0);
    end
  end

  // Flag sender
  // After a core reset nothing is sent for 31 cycles, so that a request cut off by
  // the reset has been answered on the APB side before the held flags change.
  wire       status_ack_sync;
  reg  [4:0] flag_backlog;
  reg  [4:0] guard;
  wire       status_send = (status_request == status_ack_sync) & (guard == 5'd31) & (flag_backlog != 5'd0);

  giu_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  always @(posedge clk) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
      flag_backlog <= 5'd0;
      guard <= 5'd0;
    end else if (guard != 5'd31) begin
      flag_backlog <= flag_backlog | flag_events;
      guard <= guard + 5'd1;
    end else if (status_send) begin
      status_request <= ~status_request;
      flag_backlog <= flag_events;
    end else begin
      flag_backlog <= flag_backlog | flag_events;
    end
  end

  always @(posedge clk) begin
    if (status_send)
      status_hold <= flag_backlog;
  end

endmodule
