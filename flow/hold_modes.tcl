# After the tree: hold repair in the test modes as well

# The flow constraints time the APB domain on pclk and both resets as crossings, so hold from the
# scan inputs into the APB domain and removal at the reset synchronizers are checked in the test
# modes only. There the APB domain runs on clk behind the clock mux, about 40 ps after the mean
# arrival that the port budgets count from.
source $::env(DESIGN_DIR)/modes.tcl
read_modes $::env(GIU_FLOW_SDC)
estimate_parasitics -placement
report_mode_slack "Clock tree, before hold repair in every mode"

set block [ord::get_db_block]
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(GIU_HOLD_SETUP_MARGIN)

# The later stages repair under the flow constraints alone, where these buffers serve no check, and
# setup repair after global routing took them out again. They are kept from then on.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend added [$inst getName]
  }
}
if {[llength $added]} {
  set_dont_touch [get_cells $added]
}
utl::info FLW 983 "Hold buffers for the test modes, kept by the later repairs: [llength $added]."

source $::env(DESIGN_DIR)/region_buffers.tcl
detailed_placement
estimate_parasitics -placement
report_mode_slack "Clock tree, after hold repair in every mode"
