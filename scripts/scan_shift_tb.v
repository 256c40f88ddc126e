// Scan shift test of a stitched netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam CHAINS = 8;
  localparam HISTORY = 65536;
  localparam FLUSH = 256;
  localparam PERIOD = 10.0;

  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  giu dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .pclk               (1'b0),
    .presetn            (1'b1),
    .rpt_valid          (1'b0),
    .rpt_first          (1'b0),
    .rpt_last           (1'b0),
    .rpt_data           (128'd0),
    .rpt_ready          (),
    .pc_req_valid       (1'b0),
    .pc_req_subband     (4'd0),
    .pc_req_row         (4'd0),
    .pc_req_col         (2'd0),
    .pc_req_last        (1'b0),
    .pc_req_ready       (),
    .pc_rsp_valid       (),
    .pc_rsp_data        (),
    .pc_rsp_exp         (),
    .sts_irq            (),
    .sts_busy           (),
    .sts_commit         (),
    .sts_commit_subband (),
    .apb_psel           (1'b0),
    .apb_penable        (1'b0),
    .apb_pwrite         (1'b0),
    .apb_paddr          (12'd0),
    .apb_pwdata         (32'd0),
    .apb_prdata         (),
    .apb_pready         (),
    .apb_pslverr        (),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Expected chain lengths from the stitching report
  integer length [0:CHAINS-1];
  integer longest;
  integer chain;
  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
    end
    if (!$value$plusargs("length0=%d", length[0]) || !$value$plusargs("length1=%d", length[1])
        || !$value$plusargs("length2=%d", length[2]) || !$value$plusargs("length3=%d", length[3])
        || !$value$plusargs("length4=%d", length[4]) || !$value$plusargs("length5=%d", length[5])
        || !$value$plusargs("length6=%d", length[6]) || !$value$plusargs("length7=%d", length[7])) begin
      $error("SCAN FAIL: a chain length is missing from the plusargs");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1 || length[chain] + FLUSH >= HISTORY) begin
        $error("SCAN FAIL: chain %0d has an unusable length %0d", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // Pattern
  // Each chain gets its own LFSR sequence, so a chain that is cut, crossed with another, too long or too
  // short shows as a mismatch. A chain of SDFH flops inverts once per flop, so a bit comes out inverted
  // when the chain length is odd.
  reg [31:0] lfsr [0:CHAINS-1];
  reg [CHAINS-1:0] history [0:HISTORY-1];
  integer shifts;
  integer errors [0:CHAINS-1];
  integer failed;
  reg expected;

  task next_pattern;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      history[shifts] = scan_in;
    end
  endtask

  initial begin
    #1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;
      errors[chain] = 0;
    end
    shifts = 0;
    next_pattern;

    while (shifts < longest + FLUSH) begin
      @(posedge clk);
      shifts = shifts + 1;
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (shifts >= length[chain]) begin
          expected = history[shifts - length[chain]][chain] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("chain %0d: shift %0d gives %b, expected %b", chain, shifts, scan_out[chain], expected);
            end
            errors[chain] = errors[chain] + 1;
          end
        end
      end
      next_pattern;
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d length %0d mismatches %0d", chain, length[chain], errors[chain]);
      if (errors[chain] != 0) begin
        failed = failed + 1;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains do not shift", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains shift %0d bits each", CHAINS, FLUSH);
    end
    $finish;
  end

endmodule
