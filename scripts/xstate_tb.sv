// Four-state reset check of the control outputs
`timescale 1ps/1ps

module xstate_tb;

  localparam integer CLK_PERIOD = 909;
  localparam integer PCLK_PERIOD = 4000;
  localparam integer RESET_CYCLES = 8;
  localparam integer RUN_CYCLES = 2000;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;

  reg          rpt_valid = 1'b0;
  reg          rpt_first = 1'b0;
  reg          rpt_last = 1'b0;
  reg  [127:0] rpt_data = 'x;
  reg          pc_req_valid = 1'b0;
  reg  [3:0]   pc_req_subband = 'x;
  reg  [3:0]   pc_req_row = 'x;
  reg  [1:0]   pc_req_col = 'x;
  reg          pc_req_last = 1'b0;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr = 'x;
  reg  [31:0]  apb_pwdata = 'x;

  wire         rpt_ready;
  wire         pc_req_ready;
  wire         pc_rsp_valid;
  wire [127:0] pc_rsp_data;
  wire [7:0]   pc_rsp_exp;
  wire         sts_irq;
  wire         sts_busy;
  wire         sts_commit;
  wire [3:0]   sts_commit_subband;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [7:0]   scan_out;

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
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'h00),
    .scan_out           (scan_out)
  );

  // Clocks
  // pclk starts at an odd phase, since it is asynchronous to clk.
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #1237;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Control outputs
  // Idle data buses are driven unknown, so a control output that decodes data without its valid shows
  // up here too.
  wire [9:0] core_controls = {rpt_ready, pc_req_ready, pc_rsp_valid, sts_irq, sts_busy, sts_commit,
                              sts_commit_subband};
  wire [1:0] apb_controls = {apb_pready, apb_pslverr};
  reg checking = 1'b0;
  integer unknowns = 0;

  always @(posedge clk) begin
    if (checking && $isunknown(core_controls)) begin
      if (unknowns < 10) begin
        $display("%0t ps: unknown control output: rpt_ready %b pc_req_ready %b pc_rsp_valid %b sts_irq %b sts_busy %b sts_commit %b sts_commit_subband %b",
                 $time, rpt_ready, pc_req_ready, pc_rsp_valid, sts_irq, sts_busy, sts_commit, sts_commit_subband);
      end
      unknowns = unknowns + 1;
    end
  end

  always @(posedge pclk) begin
    if (checking && $isunknown(apb_controls)) begin
      if (unknowns < 10) begin
        $display("%0t ps: unknown APB output: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
      end
      unknowns = unknowns + 1;
    end
  end

  // APB access
  task apb_access(input write, input [11:0] address, input [31:0] data);
    begin
      @(posedge pclk);
      #100;
      apb_psel = 1'b1;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write ? data : 32'bx;
      @(posedge pclk);
      #100;
      apb_penable = 1'b1;
      @(posedge pclk);
      while (apb_pready !== 1'b1) begin
        @(posedge pclk);
      end
      #100;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 'x;
      apb_pwdata = 'x;
    end
  endtask

  // Sequence
  // Both resets are held for longer than their minimum and checking starts once they have reached
  // every register, while they are still asserted.
  initial begin
    repeat (RESET_CYCLES) @(posedge pclk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge pclk);
    #300;
    rst_n = 1'b1;
    presetn = 1'b1;

    repeat (50) @(posedge pclk);
    apb_access(1'b1, 12'h004, 32'h0000_00ff);
    apb_access(1'b0, 12'h008, 32'h0);
    apb_access(1'b0, 12'h000, 32'h0);
    repeat (RUN_CYCLES) @(posedge clk);

    if (unknowns != 0) begin
      $error("XSTATE FAIL: %0d samples of an unknown control output after reset", unknowns);
    end else begin
      $display("XSTATE PASS: control outputs known from reset on, over %0d cycles", RUN_CYCLES);
    end
    $finish;
  end

endmodule
