# Constraints shared by the modes of giu, in ps and fF
# The mode file sets giu_mode to func, shift or capture before sourcing this file.

source /opt/signoff/sdc.tcl

set test_mode_on [expr {$giu_mode ne "func"}]
if {![info exists scan_en_free]} {
  set scan_en_free 0
}

# Clocks
if {$test_mode_on} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 909 [get_ports clk]
  create_clock -name pclk -period 4000 [get_ports pclk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories ship a typical view only, so their own delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Test controls
if {$giu_mode eq "func"} {
  # Functional mode: test_mode low selects pclk for the APB domain in the clock mux.
  set_case_analysis 0 [get_ports test_mode]
  if {!$scan_en_free} {
    # Functional mode: scan_en low keeps every scan flop on its data input.
    set_case_analysis 0 [get_ports scan_en]
  }
} elseif {$giu_mode eq "shift"} {
  # Shift mode: test_mode high puts the APB domain on clk and bypasses the reset synchronizers.
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode: scan_en high selects the scan input of every flop and opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Capture mode: test_mode high puts the APB domain on clk and bypasses the reset synchronizers.
  set_case_analysis 1 [get_ports test_mode]
  # Capture mode: scan_en low lets each flop take its functional input for one clock.
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
if {![info exists giu_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
proc port_budget {direction clock budget ports} {
  set_${direction}_delay {*}$clock -max $budget $ports
  set_${direction}_delay {*}$clock -min 0 $ports
}

set core_clock [at_mean_arrival clk]
if {$test_mode_on} {
  set apb_clock $core_clock
} else {
  set apb_clock [at_mean_arrival pclk]
}

# Report stream
set budget [expr {$test_mode_on ? 3000 : 500}]
port_budget input $core_clock $budget [get_ports {rpt_valid rpt_first rpt_last rpt_data[*]}]
port_budget output $core_clock $budget [get_ports rpt_ready]

# Precoder port
set budget [expr {$test_mode_on ? 3000 : 320}]
port_budget input $core_clock $budget [get_ports {pc_req_valid pc_req_subband[*] pc_req_row[*] pc_req_col[*] pc_req_last}]
set budget [expr {$test_mode_on ? 3000 : 360}]
port_budget output $core_clock $budget [get_ports {pc_req_ready pc_rsp_valid pc_rsp_data[*] pc_rsp_exp[*]}]

# Status
set budget [expr {$test_mode_on ? 3000 : 450}]
port_budget output $core_clock $budget [get_ports {sts_irq sts_busy sts_commit sts_commit_subband[*]}]

# APB
set budget [expr {$test_mode_on ? 3000 : 2000}]
port_budget input $apb_clock $budget [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
port_budget output $apb_clock $budget [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan ports
set budget [expr {$test_mode_on ? 3000 : 300}]
port_budget input $core_clock $budget [get_ports {scan_en scan_in[*]}]
port_budget output $core_clock $budget [get_ports {scan_out[*]}]

# Resets and crossings
if {$test_mode_on} {
  # The reset synchronizers are bypassed in test mode, so both resets are ordinary inputs on clk.
  # pclk reaches nothing through the clock mux then, and takes the scan budget like every other port.
  port_budget input $core_clock 3000 [get_ports {rst_n presetn pclk}]
} else {
  port_budget input $core_clock 0 [get_ports rst_n]
  port_budget input $apb_clock 0 [get_ports presetn]

  # Each reset asserts asynchronously and is released through its two-flop synchronizer, so the
  # port is bounded to one core period for recovery and hold is not checked.
  set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n presetn}]
  set_false_path -hold -from [get_ports {rst_n presetn}]

  # apb_pready falls with presetn through the clear of its own reset copy, so that no transfer
  # completes into a reset. That fall is not a timed event (the master is being reset too), and
  # the 2.0 ns APB output budget cannot fit inside the one-period bound above, so the clear arc of
  # that copy is not timed. Its release is still timed from pclk through the synchronizer.
  set_disable_timing -from RESETN -to QN \
    [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*" {*apb_reset_sync*ready_stage*}]

  # Data between clk and pclk passes two-flop synchronizers or is held stable by a request and
  # acknowledge handshake, so it is bounded to one core period and hold is not checked.
  set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}
