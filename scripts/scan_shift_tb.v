// Scan shift test of a stitched netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam CHAINS = 8;
  localparam HISTORY = 65536;
  localparam FLUSH = 256;
  localparam CHECKS = 16;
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

  // Chains of the scan view
  // The include holds the tasks load_view, which sets each chain's length and the inversion from
  // scan_in to scan_out, and check_flops, which calls check_flop once for every flop of the view in
  // shift order. It is written from the view by scripts/scan_view_tb.tcl.
  integer length [0:CHAINS-1];
  reg out_inversion [0:CHAINS-1];
  integer longest;
  integer chain;

  // Pattern
  // Each chain gets its own LFSR sequence, so a chain that is cut, crossed with another, too long or too
  // short shows as a mismatch at scan_out, and a flop in another place of the chain than the view
  // gives holds a wrong bit.
  reg [31:0] lfsr [0:CHAINS-1];
  reg [CHAINS-1:0] history [0:HISTORY-1];
  integer shifts;
  integer errors [0:CHAINS-1];
  integer flop_errors [0:CHAINS-1];
  integer flops_seen [0:CHAINS-1];
  integer reported;
  integer failed;
  integer total;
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

  // After a shift, the flop at position k holds the bit that was on scan_in k shifts before the last
  // one, inverted where the view gives an inversion at its SI pin. QN shows the complement of that state.
  task check_flop;
    input integer flop_chain;
    input integer position;
    input inversion;
    input qn;
    reg state;
    begin
      flops_seen[flop_chain] = flops_seen[flop_chain] + 1;
      state = history[shifts - 1 - position][flop_chain] ^ inversion;
      if (qn !== !state) begin
        if (reported < 10) begin
          $display("chain %0d position %0d: shift %0d, QN is %b, expected %b", flop_chain, position, shifts, qn,
                   !state);
          reported = reported + 1;
        end
        flop_errors[flop_chain] = flop_errors[flop_chain] + 1;
      end
    end
  endtask

  `include "scan_view.vh"

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      out_inversion[chain] = 1'bx;
    end
    load_view;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1 || length[chain] + FLUSH + CHECKS >= HISTORY || out_inversion[chain] === 1'bx) begin
        $error("SCAN FAIL: chain %0d has an unusable length %0d or no output inversion in the view", chain,
               length[chain]);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  initial begin
    #1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;
      errors[chain] = 0;
      flop_errors[chain] = 0;
      flops_seen[chain] = 0;
    end
    reported = 0;
    shifts = 0;
    next_pattern;

    while (shifts < longest + FLUSH) begin
      @(posedge clk);
      shifts = shifts + 1;
      @(negedge clk);

      // Once every chain is full, the state of each flop, for a few shifts
      if (shifts >= longest && shifts < longest + CHECKS) begin
        check_flops;
      end

      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (shifts >= length[chain]) begin
          expected = history[shifts - length[chain]][chain] ^ out_inversion[chain];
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
    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d length %0d mismatches %0d at scan_out, %0d in %0d flop states", chain, length[chain],
               errors[chain], flop_errors[chain], flops_seen[chain]);
      if (errors[chain] != 0 || flop_errors[chain] != 0 || flops_seen[chain] != length[chain] * CHECKS) begin
        failed = failed + 1;
      end
      total = total + length[chain];
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains do not shift as the view gives", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains shift %0d bits each, the states of %0d flops match the view at %0d shifts",
               CHAINS, FLUSH, total, CHECKS);
    end
    $finish;
  end

endmodule
