// Reciprocal unit test: every seed index and random operands against the formula
`timescale 1ns/1ps

module recip_tb;

  logic        clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        pivot_valid = 1'b0;
  logic [23:0] pivot_mant = '0;
  logic [9:0]  pivot_exp = '0;
  logic        ajj_valid = 1'b0;
  logic [23:0] ajj_mant = '0;
  logic [9:0]  ajj_exp = '0;
  logic        pivot_acc = 1'b0;
  logic        pivot_drop = 1'b0;
  wire         recip_valid;
  wire         recip_tag;
  wire  [15:0] recip_mant;
  wire  [9:0]  recip_exp;

  giu_recip dut (.*);

  always #1 clk = ~clk;

  // Expected result, straight from the formula
  function automatic logic [25:0] expect_recip(input logic [23:0] m, input logic [9:0] e);
    longint index;
    longint seed;
    longint p;
    longint t;
    longint d;
    longint y1;
    longint r;
    index = (m >> 16) & 127;
    seed  = ((1 << 25) + (257 + 2 * index)) / (2 * (257 + 2 * index));
    p     = m * seed;
    t     = p >> 23;
    d     = 131072 - t;
    y1    = seed * d;
    r     = (y1 + 65536) >> 17;
    if (r > 32767)
      r = 32767;
    return {r[15:0], 10'(-(int'($signed(e)) + 38))};
  endfunction

  logic [25:0] queue [$];
  logic        tag_queue [$];
  int          errors = 0;
  int          checked = 0;

  always @(posedge clk) begin
    if (recip_valid) begin
      if (queue.size() == 0) begin
        $display("FAIL unexpected result");
        errors++;
      end else begin
        logic [25:0] want;
        logic        want_tag;
        want = queue.pop_front();
        want_tag = tag_queue.pop_front();
        checked++;
        if ({recip_mant, recip_exp} !== want || recip_tag !== want_tag) begin
          $display("FAIL got %0d e %0d tag %0d, want %0d e %0d tag %0d",
                   recip_mant, $signed(recip_exp), recip_tag, want[25:10], $signed(want[9:0]), want_tag);
          errors++;
        end
      end
    end
  end

  task automatic send_pivot(input logic [23:0] m, input logic [9:0] e);
    pivot_valid <= 1'b1;
    pivot_mant  <= m;
    pivot_exp   <= e;
    queue.push_back(expect_recip(m, e));
    tag_queue.push_back(1'b0);
    @(negedge clk);
    pivot_valid <= 1'b0;
  endtask

  // Inputs change on the falling edge. The simulator makes the nonblocking assignments of an
  // initial block blocking, and a gated clock rises a step after clk, so its registers would
  // otherwise see the next cycle's inputs.
  initial begin
    repeat (4) @(negedge clk);
    core_rst_n <= 1'b1;
    @(negedge clk);

    // Every seed index at its low and high end, back to back
    for (int index = 0; index < 128; index++) begin
      send_pivot(24'h800000 | (24'(index) << 16), 10'(index - 60));
      send_pivot(24'h80ffff | (24'(index) << 16), 10'(-index));
    end

    // Random operands, one a cycle, with idle gaps in the second half
    for (int n = 0; n < 2000; n++) begin
      if (n >= 1000 && $urandom_range(0, 3) == 0)
        repeat ($urandom_range(1, 7)) @(negedge clk);
      send_pivot(24'h800000 | 24'($urandom_range(0, 24'h7fffff)), 10'($urandom_range(0, 1023)));
    end

    // A pivot and an a_jj together: the a_jj goes one cycle later, tagged
    pivot_valid <= 1'b1;
    pivot_mant  <= 24'hc00000;
    pivot_exp   <= 10'd5;
    ajj_valid   <= 1'b1;
    ajj_mant    <= 24'ha00000;
    ajj_exp     <= 10'd7;
    queue.push_back(expect_recip(24'hc00000, 10'd5));
    tag_queue.push_back(1'b0);
    queue.push_back(expect_recip(24'ha00000, 10'd7));
    tag_queue.push_back(1'b1);
    @(negedge clk);
    pivot_valid <= 1'b0;
    ajj_valid   <= 1'b0;

    repeat (20) @(negedge clk);
    if (queue.size() != 0) begin
      $display("FAIL %0d results missing", queue.size());
      errors++;
    end
    if (errors == 0 && checked == 2258)
      $display("PASS recip_tb (%0d results)", checked);
    else
      $display("FAIL recip_tb (%0d errors, %0d results)", errors, checked);
    $finish;
  end

endmodule
