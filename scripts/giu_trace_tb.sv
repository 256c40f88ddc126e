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
  end

  // Samples at the rising edges
  // The outputs are read in the edge's first active pass, before any register of the block takes its
  // new value, so each line holds what a register on that clock would capture at that edge.
  int    clk_cycle = 0;
  int    pclk_cycle = 0;
  string clk_last = "";
  string pclk_last = "";

  always @(posedge tb.clk) begin
    string values;
    values = port_values();
    clk_cycle++;
    if (values != clk_last)
      $fdisplay(trace_file, "clk %0d %.3f %s", clk_cycle, $realtime, values);
    clk_last = values;
  end

  always @(posedge tb.pclk) begin
    string values;
    values = port_values();
    pclk_cycle++;
    if (values != pclk_last)
      $fdisplay(trace_file, "pclk %0d %.3f %s", pclk_cycle, $realtime, values);
    pclk_last = values;
  end

  // End of the run
  final begin
    if (trace_file != 0) begin
      $fdisplay(trace_file, "end %0d %0d %.3f", clk_cycle, pclk_cycle, $realtime);
      $fclose(trace_file);
    end
  end

endmodule
