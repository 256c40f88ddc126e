// Lane unit test: hand-worked products, then random beats with idle gaps against a reference accumulator
`timescale 1ns/1ps

module lane_tb;

  logic        clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        valid = 1'b0;
  logic        slot = 1'b0;
  logic [1:0]  x_src = '0;
  logic [2:0]  y_src = '0;
  logic [1:0]  z_src = '0;
  logic        conj_x = 1'b0;
  logic        conj_y = 1'b0;
  logic        neg = 1'b0;
  logic        p_en = 1'b0;
  logic        first = 1'b0;
  logic [6:0]  shift_p = '0;
  logic [6:0]  shift_z = '0;
  logic [31:0] vec_p = '0;
  logic [31:0] vec_z = '0;
  logic [31:0] scalar_x = '0;
  logic [31:0] scalar_y = '0;
  logic [1:0]  mem_src = '0;
  logic        half = 1'b0;
  logic [95:0] mem_ways = '0;
  wire  [79:0] acc;

  giu_lane dut (.*);

  always #1 clk = ~clk;

  typedef struct {
    logic [1:0]  x_src;
    logic [2:0]  y_src;
    logic [1:0]  z_src;
    logic        conj_x;
    logic        conj_y;
    logic        neg;
    logic        p_en;
    logic        first;
    logic [6:0]  shift_p;
    logic [6:0]  shift_z;
    logic [31:0] vec_p;
    logic [31:0] vec_z;
    logic [31:0] scalar_x;
    logic [31:0] scalar_y;
    logic [31:0] mem_entry;
    logic [1:0]  mem_src;
    logic        slot;
  } beat_t;

  // Reference arithmetic
  function automatic longint align(input longint value, input logic [6:0] amount);
    int n;
    n = $signed(amount);
    if (n >= 0)
      return value <<< n;
    if (n <= -63)
      return (value < 0) ? -1 : 0;
    return value >>> (-n);
  endfunction

  function automatic longint wrap40(input longint value);
    return longint'($signed(value[39:0]));
  endfunction

  function automatic logic [31:0] pick_x(input beat_t b);
    case (b.x_src)
      2'd0:    return b.mem_entry;
      2'd1:    return b.vec_p;
      2'd2:    return b.scalar_x;
      default: return {16'd1, 16'd0};
    endcase
  endfunction

  function automatic logic [31:0] pick_y(input beat_t b);
    case (b.y_src)
      3'd0:    return b.mem_entry;
      3'd1:    return b.vec_p;
      3'd2:    return b.vec_z;
      3'd3:    return b.scalar_y;
      default: return {16'd1, 16'd0};
    endcase
  endfunction

  longint model_re [2];
  longint model_im [2];

  task automatic model_step(input beat_t b, output longint re, output longint im);
    logic [31:0] x;
    logic [31:0] y;
    longint a;
    longint bb;
    longint c;
    longint d;
    longint pre;
    longint pim;
    longint zre;
    longint zim;
    x = pick_x(b);
    y = pick_y(b);
    a  = $signed(x[31:16]);
    bb = $signed(x[15:0]);
    c  = $signed(y[31:16]);
    d  = $signed(y[15:0]);
    if (b.conj_x)
      bb = -bb;
    if (b.conj_y)
      d = -d;
    pre = a * c - bb * d;
    pim = a * d + bb * c;
    if (b.neg) begin
      pre = -pre;
      pim = -pim;
    end
    if (!b.p_en) begin
      pre = 0;
      pim = 0;
    end
    zre = 0;
    zim = 0;
    if (b.z_src == 2'd1) begin
      zre = $signed(b.mem_entry[31:16]);
      zim = $signed(b.mem_entry[15:0]);
    end else if (b.z_src == 2'd2) begin
      zre = $signed(b.vec_z[31:16]);
      zim = $signed(b.vec_z[15:0]);
    end
    if (b.first) begin
      model_re[b.slot] = wrap40(wrap40(align(zre, b.shift_z)) + wrap40(align(pre, b.shift_p)));
      model_im[b.slot] = wrap40(wrap40(align(zim, b.shift_z)) + wrap40(align(pim, b.shift_p)));
    end else begin
      model_re[b.slot] = wrap40(model_re[b.slot] + wrap40(align(pre, b.shift_p)));
      model_im[b.slot] = wrap40(model_im[b.slot] + wrap40(align(pim, b.shift_p)));
    end
    re = model_re[b.slot];
    im = model_im[b.slot];
  endtask

  // Expected accumulator, written five edges after the operand stage takes the beat and checked
  // on the falling edge that follows
  longint want_re [$];
  longint want_im [$];
  int     errors = 0;
  int     checked = 0;
  int     issued = 0;
  logic [5:0] beat_line = '0;

  always @(posedge clk)
    beat_line <= {beat_line[4:0], valid && core_rst_n};

  always @(negedge clk) begin
    if (beat_line[5]) begin
      longint wr;
      longint wi;
      if (want_re.size() == 0) begin
        $display("FAIL beat %0d: no expected value", checked + 1);
        errors++;
      end else begin
        wr = want_re.pop_front();
        wi = want_im.pop_front();
        checked++;
        if ($signed(acc[79:40]) != wr || $signed(acc[39:0]) != wi) begin
          $display("FAIL beat %0d: got %0d %0d, want %0d %0d", checked, $signed(acc[79:40]), $signed(acc[39:0]), wr, wi);
          errors++;
        end
      end
    end
  end

  task automatic issue(input beat_t b);
    longint re;
    longint im;
    valid    <= 1'b1;
    slot     <= b.slot;
    x_src    <= b.x_src;
    y_src    <= b.y_src;
    z_src    <= b.z_src;
    conj_x   <= b.conj_x;
    conj_y   <= b.conj_y;
    neg      <= b.neg;
    p_en     <= b.p_en;
    first    <= b.first;
    shift_p  <= b.shift_p;
    shift_z  <= b.shift_z;
    vec_p    <= b.vec_p;
    vec_z    <= b.vec_z;
    scalar_x <= b.scalar_x;
    scalar_y <= b.scalar_y;
    mem_src  <= b.mem_src;
    model_step(b, re, im);
    want_re.push_back(re);
    want_im.push_back(im);
    issued++;
    @(negedge clk);
    mem_ways <= {$urandom, $urandom, $urandom};
    mem_ways[b.mem_src*32 +: 32] <= b.mem_entry;
  endtask

  // Idle cycles carry the sequencer's idle word and random data on the other inputs
  task automatic idle(input int cycles);
    repeat (cycles) begin
      valid    <= 1'b0;
      slot     <= 1'b0;
      x_src    <= '0;
      y_src    <= '0;
      z_src    <= '0;
      conj_x   <= 1'b0;
      conj_y   <= 1'b0;
      neg      <= 1'b0;
      p_en     <= 1'b0;
      first    <= 1'b0;
      shift_p  <= '0;
      shift_z  <= '0;
      vec_p    <= $urandom;
      vec_z    <= $urandom;
      scalar_x <= $urandom;
      scalar_y <= $urandom;
      mem_src  <= 2'($urandom_range(0, 2));
      @(negedge clk);
      mem_ways <= {$urandom, $urandom, $urandom};
    end
  endtask

  function automatic beat_t plain(input logic [31:0] x, input logic [31:0] y);
    beat_t b;
    b = '{default: '0};
    b.x_src = 2'd1;
    b.y_src = 3'd3;
    b.vec_p = x;
    b.scalar_y = y;
    b.p_en = 1'b1;
    b.first = 1'b1;
    return b;
  endfunction

  beat_t b;

  // Inputs change on the falling edge. The simulator makes the nonblocking assignments of an
  // initial block blocking, and a gated clock rises a step after clk, so its registers would
  // otherwise see the next cycle's inputs.
  initial begin
    repeat (4) @(negedge clk);
    core_rst_n <= 1'b1;

    // Memory words trail the other operands by a cycle, as in the datapath
    @(negedge clk);

    // (3+4i)(5+6i) = -9+38i, then the conjugates and the negation
    b = plain({16'sd3, 16'sd4}, {16'sd5, 16'sd6});
    issue(b);
    b.conj_x = 1'b1;
    issue(b);
    b.conj_x = 1'b0;
    b.conj_y = 1'b1;
    issue(b);
    b.conj_y = 1'b0;
    b.neg = 1'b1;
    issue(b);

    // Extreme operands: (-32768-32768i)(-32768+32767i)
    b = plain({-16'sd32768, -16'sd32768}, {-16'sd32768, 16'sd32767});
    issue(b);

    // Floor on right shifts: -5 >> 1 = -3, and a shift past every bit
    b = plain({-16'sd5, 16'sd0}, {16'sd1, 16'sd0});
    b.shift_p = -7'sd1;
    issue(b);
    b.shift_p = -7'sd64;
    issue(b);

    // Addend from memory shifted left, product from the scalar
    b = plain({16'sd7, -16'sd3}, {16'sd2, 16'sd0});
    b.x_src = 2'd2;
    b.scalar_x = {16'sd7, -16'sd3};
    b.z_src = 2'd1;
    b.mem_entry = {16'sd100, -16'sd7};
    b.shift_z = 7'sd3;
    issue(b);

    // Two slots interleaved, three beats each
    for (int n = 0; n < 6; n++) begin
      b = plain({16'(n + 1), 16'(-n)}, {16'(2 * n + 1), 16'd9});
      b.slot = n[0];
      b.first = (n < 2);
      issue(b);
    end

    // Random beats, a quarter of them after idle cycles. The last stretch runs with the test
    // enable high, which opens every clock gate.
    for (int n = 0; n < 20000; n++) begin
      if (n == 18000)
        scan_en <= 1'b1;
      if ($urandom_range(0, 3) == 0)
        idle($urandom_range(1, 8));
      b.x_src     = 2'($urandom_range(0, 3));
      b.y_src     = 3'($urandom_range(0, 4));
      b.z_src     = 2'($urandom_range(0, 2));
      b.conj_x    = 1'($urandom_range(0, 1));
      b.conj_y    = 1'($urandom_range(0, 1));
      b.neg       = 1'($urandom_range(0, 1));
      b.p_en      = ($urandom_range(0, 7) != 0);
      b.first     = ($urandom_range(0, 3) == 0);
      b.shift_p   = 7'($urandom_range(0, 1) ? $urandom_range(0, 6) : -$urandom_range(0, 70));
      b.shift_z   = 7'($urandom_range(0, 1) ? $urandom_range(0, 20) : -$urandom_range(0, 70));
      b.vec_p     = $urandom;
      b.vec_z     = $urandom;
      b.scalar_x  = $urandom;
      b.scalar_y  = $urandom;
      b.mem_entry = $urandom;
      b.mem_src   = 2'($urandom_range(0, 2));
      b.slot      = 1'($urandom_range(0, 1));
      if (n < 2)
        b.first = 1'b1;
      issue(b);
    end

    idle(12);
    if (errors == 0 && checked == issued && issued == 20014)
      $display("PASS lane_tb (%0d beats)", checked);
    else
      $display("FAIL lane_tb (%0d errors, %0d beats)", errors, checked);
    $finish;
  end

endmodule
