// Bench with a trace of the ports of its design under test
`timescale 1ns/1ps

// A word of the trace, in binary where a bit is unknown, so that every change of a bit shows
`define TRACE_WORD(signal) ($isunknown(signal) ? $sformatf("b%b", signal) : $sformatf("%h", signal))

module giu_trace_tb;

  giu_tb tb ();

  // Output ports, in the order of the columns
  localparam string PORTS = {"rpt_ready pc_req_ready pc_rsp_valid pc_rsp_data pc_rsp_exp sts_irq sts_busy ",
                             "sts_commit sts_commit_subband apb_prdata apb_pready apb_pslverr scan_out"};

  function automatic string port_values();
    return {`TRACE_WORD(tb.dut.rpt_ready), " ",
            `TRACE_WORD(tb.dut.pc_req_ready), " ",
            `TRACE_WORD(tb.dut.pc_rsp_valid), " ",
            `TRACE_WORD(tb.dut.pc_rsp_data), " ",
            `TRACE_WORD(tb.dut.pc_rsp_exp), " ",
            `TRACE_WORD(tb.dut.sts_irq), " ",
            `TRACE_WORD(tb.dut.sts_busy), " ",
            `TRACE_WORD(tb.dut.sts_commit), " ",
            `TRACE_WORD(tb.dut.sts_commit_subband), " ",
            `TRACE_WORD(tb.dut.apb_prdata), " ",
            `TRACE_WORD(tb.dut.apb_pready), " ",
            `TRACE_WORD(tb.dut.apb_pslverr), " ",
            `TRACE_WORD(tb.dut.scan_out)};
  endfunction

  // APB inputs, which tell the comparison the address and phase of each access
  localparam string INPUTS = "apb_psel apb_penable apb_pwrite apb_paddr";

  function automatic string input_values();
    return {`TRACE_WORD(tb.dut.apb_psel), " ",
            `TRACE_WORD(tb.dut.apb_penable), " ",
            `TRACE_WORD(tb.dut.apb_pwrite), " ",
            `TRACE_WORD(tb.dut.apb_paddr)};
  endfunction

  // Trace file
  string trace_path;
  int    trace_file = 0;

  initial begin
    if (!$value$plusargs("trace=%s", trace_path))
      $fatal(1, "giu_trace_tb: no +trace=FILE");
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0)
      $fatal(1, "giu_trace_tb: cannot write %s", trace_path);
    $fdisplay(trace_file, "ports %s", PORTS);
    $fdisplay(trace_file, "inputs %s", INPUTS);
  end

  // Samples at the rising edges
  // The outputs are read in the edge's first active pass, before any register of the block takes its
  // new value, so each line holds what a register on that clock would capture at that edge.
  int    clk_cycle = 0;
  int    pclk_cycle = 0;
  string clk_last = "";
  string pclk_last = "";
  string inputs_last = "";

  always @(posedge tb.clk) begin
    string values;
    values = port_values();
    clk_cycle++;
    if (values != clk_last)
      $fdisplay(trace_file, "clk %0d %.3f %s", clk_cycle, $realtime, values);
    clk_last = values;
  end

  // The inputs get a line at every edge where apb_psel is high as well, so that each phase of an access
  // has its own line.
  always @(posedge tb.pclk) begin
    string values;
    string inputs;
    values = port_values();
    inputs = input_values();
    pclk_cycle++;
    if (values != pclk_last)
      $fdisplay(trace_file, "pclk %0d %.3f %s", pclk_cycle, $realtime, values);
    if (inputs != inputs_last || tb.dut.apb_psel !== 1'b0)
      $fdisplay(trace_file, "apb %0d %.3f %s", pclk_cycle, $realtime, inputs);
    pclk_last = values;
    inputs_last = inputs;
  end

  // Refusal shown to the bench
  // With +bench_unmapped=ADDRESS (hex), the bench sees 0 with apb_pslverr high, the answer to an unmapped
  // address, in every access to ADDRESS. Release 1.4's bench checks that 0x014 is refused and stops
  // otherwise, so this lets it run to its end on a release that maps 0x014.
  // The answer is forced from the middle of the first half of the access phase to the middle of the
  // second, around the falling edge at which the bench samples it. The simulator makes the bench's net
  // and the port one net, so clk lines in that time can hold the forced answer. No pclk line can, and
  // the comparison of such a release leaves these two ports out there in any case.
  logic [11:0] unmapped_address;
  bit          unmapped_shown = 1'b0;

  initial
    unmapped_shown = $value$plusargs("bench_unmapped=%h", unmapped_address);

  always @(posedge tb.pclk) begin
    if (unmapped_shown) begin
      #(tb.PCLK_HALF_NS / 2.0);
      if (tb.apb_psel === 1'b1 && tb.apb_penable === 1'b1 && tb.apb_paddr[11:2] === unmapped_address[11:2]) begin
        force tb.apb_prdata = 32'd0;
        force tb.apb_pslverr = 1'b1;
        @(negedge tb.pclk);
        #(tb.PCLK_HALF_NS / 2.0);
        release tb.apb_prdata;
        release tb.apb_pslverr;
      end
    end
  end

  // End of the run
  final begin
    if (trace_file != 0) begin
      $fdisplay(trace_file, "end %0d %0d %.3f", clk_cycle, pclk_cycle, $realtime);
      $fclose(trace_file);
    end
  end

endmodule
