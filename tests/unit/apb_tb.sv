// Unit test of the APB registers and crossings, with each reset alone, together and mid-transfer
module apb_tb;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          presetn = 1'b0;
  wire         core_rst_n;
  wire         apb_rst_n;
  wire         apb_ready_rst_n;

  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr = 12'd0;
  reg  [31:0]  apb_pwdata = 32'd0;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  wire         cfg_valid;
  wire [255:0] cfg_lambda;
  wire [95:0]  cfg_chexp;
  wire [15:0]  cfg_floor;
  wire [15:0]  cfg_limit;
  wire [15:0]  cfg_rebuild_req;
  wire         sts_irq;
  reg  [4:0]   flags = 5'd0;

  giu_reset_sync u_core_reset (
    .clk             (clk),
    .rst_n_in        (rst_n),
    .test_mode       (1'b0),
    .rst_n_out       (core_rst_n),
    .ready_rst_n_out ()
  );

  giu_reset_sync u_apb_reset (
    .clk             (pclk),
    .rst_n_in        (presetn),
    .test_mode       (1'b0),
    .rst_n_out       (apb_rst_n),
    .ready_rst_n_out (apb_ready_rst_n)
  );

  giu_apb dut (
    .apb_clk             (pclk),
    .apb_rst_n           (apb_rst_n),
    .apb_ready_rst_n     (apb_ready_rst_n),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (1'b0),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .cfg_valid           (cfg_valid),
    .cfg_lambda          (cfg_lambda),
    .cfg_chexp           (cfg_chexp),
    .cfg_floor           (cfg_floor),
    .cfg_limit           (cfg_limit),
    .cfg_rebuild_req     (cfg_rebuild_req),
    .sts_irq             (sts_irq),
    .flag_header_error   (flags[0]),
    .flag_framing_error  (flags[1]),
    .flag_event_error    (flags[2]),
    .flag_pass_discarded (flags[3]),
    .flag_pivot_raised   (flags[4])
  );

  // 910 ps and 4 ns, asynchronous
  always #0.455 clk = ~clk;

  initial begin
    #1.3;
    forever #2 pclk = ~pclk;
  end

  integer errors = 0;

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors < 30)
      $display("FAIL at %0t: %s", $time, what);
  endtask

  // Expected APB registers
  reg [15:0] lambda_model [0:15];
  reg [5:0]  chexp_model [0:15];
  reg [15:0] floor_model;
  reg [15:0] limit_model;
  reg [7:0]  ctrl_model;

  task automatic model_reset;
    integer s;
    for (s = 0; s < 16; s = s + 1) begin
      lambda_model[s] = 16'h0100;
      chexp_model[s] = 6'd0;
    end
    floor_model = 16'd0;
    limit_model = 16'h0100;
    ctrl_model = 8'd0;
  endtask

  // APB accesses, driven 1 ns after the edge
  task automatic apb_access(input write, input [11:0] address, input [31:0] data,
                            output [31:0] read_data, output error);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    while (!apb_pready)
      @(posedge pclk);
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input [11:0] address, input [31:0] data, input expect_error);
    reg [31:0] unused;
    reg error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== expect_error)
      fail($sformatf("write %h to %h: pslverr %b", data, address, error));
  endtask

  task automatic apb_check(input [11:0] address, input [31:0] expected, input expect_error);
    reg [31:0] value;
    reg error;
    apb_access(1'b0, address, 32'd0, value, error);
    if (error !== expect_error)
      fail($sformatf("read of %h: pslverr %b", address, error));
    if (value !== expected)
      fail($sformatf("read of %h: %h, expected %h", address, value, expected));
  endtask

  task automatic read_status(output [31:0] value);
    reg error;
    apb_access(1'b0, 12'h008, 32'd0, value, error);
  endtask

  // Wait until every transfer is applied, then compare the core copy
  task automatic settle_and_compare(input string phase);
    reg [31:0] status;
    integer n;
    integer s;
    n = 0;
    status = 32'h20;
    while ((status[5] || !cfg_valid) && n < 2000) begin
      read_status(status);
      n = n + 1;
    end
    if (n >= 2000)
      fail($sformatf("%s: configuration never settled", phase));
    for (s = 0; s < 16; s = s + 1) begin
      if (cfg_lambda[s*16 +: 16] !== lambda_model[s])
        fail($sformatf("%s: core LAMBDA_%0d %h, expected %h", phase, s, cfg_lambda[s*16 +: 16], lambda_model[s]));
      if (cfg_chexp[s*6 +: 6] !== chexp_model[s])
        fail($sformatf("%s: core CHEXP_%0d %h, expected %h", phase, s, cfg_chexp[s*6 +: 6], chexp_model[s]));
    end
    if (cfg_floor !== floor_model)
      fail($sformatf("%s: core FLOOR", phase));
    if (cfg_limit !== limit_model)
      fail($sformatf("%s: core LIMIT", phase));
    if (dut.core_ctrl !== ctrl_model[4:0])
      fail($sformatf("%s: core CTRL", phase));
  endtask

  task automatic program_register(input [11:0] address, input [31:0] data);
    apb_write(address, data, 1'b0);
    if (address == 12'h004)
      ctrl_model = data[7:0];
    if (address == 12'h00c)
      floor_model = data[15:0];
    if (address == 12'h010)
      limit_model = data[15:0];
    if (address[11:6] == 6'b000100)
      lambda_model[address[5:2]] = data[15:0];
    if (address[11:6] == 6'b000110)
      chexp_model[address[5:2]] = data[5:0];
  endtask

  // Rebuild requests
  reg [15:0] rebuilds_seen = 16'd0;

  always @(posedge clk) begin
    rebuilds_seen <= rebuilds_seen | cfg_rebuild_req;
  end

  // Ready outputs of the core must follow cfg_valid within three cycles of an APB reset
  integer cycles_since_apb_reset = 0;

  always @(posedge clk) begin
    if (apb_rst_n)
      cycles_since_apb_reset <= 0;
    else
      cycles_since_apb_reset <= cycles_since_apb_reset + 1;
    if (cycles_since_apb_reset >= 3 && cfg_valid)
      fail("cfg_valid high three cycles into an APB reset");
  end

  // apb_pready falls with presetn itself
  always @(negedge presetn) begin
    #0.01;
    if (apb_pready !== 1'b0)
      fail("apb_pready high after presetn fell");
  end

  always @(posedge pclk) begin
    if (!presetn && apb_pready !== 1'b0)
      fail("apb_pready high while presetn is low");
  end

  task automatic flag_pulse(input [4:0] which);
    @(posedge clk);
    #0.1;
    flags = which;
    @(posedge clk);
    #0.1;
    flags = 5'd0;
  endtask

  task automatic core_reset(input integer cycles);
    #0.1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input integer cycles);
    #0.1;
    presetn = 1'b0;
    model_reset();
    repeat (cycles) @(posedge pclk);
    #0.1;
    presetn = 1'b1;
  endtask

  initial begin : stimulus
    integer k;
    integer s;
    reg [31:0] status;

    model_reset();
    repeat (10) @(posedge pclk);
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;

    // Registers
    apb_check(12'h000, 32'h47495501, 1'b0);
    apb_check(12'h010, 32'h00000100, 1'b0);
    apb_check(12'h104, 32'h00000100, 1'b0);
    apb_check(12'h200, 32'h00000000, 1'b1);
    apb_check(12'h014, 32'h00000000, 1'b1);
    apb_write(12'h000, 32'h12345678, 1'b0);
    apb_check(12'h000, 32'h47495501, 1'b0);
    apb_write(12'h108, 32'h00000000, 1'b1);
    apb_check(12'h108, 32'h00000100, 1'b0);
    apb_write(12'h010, 32'h0000000f, 1'b1);
    apb_check(12'h010, 32'h00000100, 1'b0);
    apb_write(12'h300, 32'h00000001, 1'b1);
    settle_and_compare("after reset");
    if (rebuilds_seen != 16'd0)
      fail("rebuild request from the first resend");

    // Programming reaches the core, with rebuilds for changed subbands only
    program_register(12'h108, 32'hffff1234);
    program_register(12'h18c, 32'h0000003e);
    program_register(12'h00c, 32'h00000777);
    program_register(12'h010, 32'h00000020);
    program_register(12'h004, 32'h000000ff);
    program_register(12'h100, 32'h00000100);
    apb_check(12'h108, 32'h00001234, 1'b0);
    apb_check(12'h18c, 32'h0000003e, 1'b0);
    settle_and_compare("programmed");
    if (rebuilds_seen != 16'h000c)
      fail($sformatf("rebuild requests %h, expected 000c", rebuilds_seen));
    rebuilds_seen = 16'd0;

    // Flags, interrupt and write-one-to-clear
    flag_pulse(5'b00101);
    repeat (40) @(posedge clk);
    read_status(status);
    if (status[4:0] !== 5'b00101)
      fail($sformatf("STATUS %h after flags", status));
    if (!sts_irq)
      fail("sts_irq low with enabled flags");
    apb_write(12'h008, 32'h00000001, 1'b0);
    read_status(status);
    if (status[4:0] !== 5'b00100)
      fail($sformatf("STATUS %h after clearing bit 0", status));
    apb_write(12'h008, 32'h00000004, 1'b0);
    settle_and_compare("cleared");
    repeat (10) @(posedge clk);
    if (sts_irq)
      fail("sts_irq high after clearing");
    program_register(12'h004, 32'h00000002);
    flag_pulse(5'b00001);
    repeat (40) @(posedge clk);
    if (sts_irq)
      fail("sts_irq high for a disabled flag");

    // Core reset alone: STATUS stays, the core copy of flags is lost, configuration resent
    flag_pulse(5'b00010);
    repeat (40) @(posedge clk);
    if (!sts_irq)
      fail("sts_irq low for an enabled flag");
    core_reset(4);
    repeat (3) @(posedge clk);
    if (cfg_valid)
      fail("cfg_valid right after a core reset");
    settle_and_compare("core reset");
    if (rebuilds_seen != 16'd0)
      fail("rebuild request after a core reset");
    read_status(status);
    if (status[1:0] !== 2'b11)
      fail($sformatf("STATUS %h after a core reset", status));
    if (sts_irq)
      fail("sts_irq high after a core reset");

    // APB reset alone: defaults resent, programmed subbands rebuilt
    apb_reset(4);
    settle_and_compare("APB reset");
    if (rebuilds_seen != 16'h000c)
      fail($sformatf("rebuild requests %h after an APB reset", rebuilds_seen));
    rebuilds_seen = 16'd0;
    read_status(status);
    if (status[4:0] !== 5'd0)
      fail("STATUS kept through an APB reset");

    // Resets at every point of a transfer
    for (k = 0; k < 60; k = k + 1) begin
      program_register(12'h100 + 4 * (k % 16), 32'h00000200 + k);
      repeat (k % 13) @(posedge clk);
      case (k % 3)
        0: core_reset(4);
        1: apb_reset(4);
        default: fork
          core_reset(4);
          apb_reset(4);
        join
      endcase
      program_register(12'h180 + 4 * (k % 16), k);
      settle_and_compare($sformatf("reset case %0d", k));
    end

    // A write in the first cycle after each reset
    apb_reset(4);
    program_register(12'h00c, 32'h00001111);
    core_reset(4);
    program_register(12'h010, 32'h00002222);
    settle_and_compare("first access");

    if (errors == 0)
      $display("PASS apb_tb");
    else
      $display("FAIL apb_tb with %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL apb_tb watchdog");
    $finish;
  end

endmodule
