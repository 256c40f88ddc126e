# Scan chain stitching after the first global placement
# The chains follow the clock network, so before the tree the flops of one clock gate follow each
# other, and placement keeps them together. The order is set again once the tree is built (post_cts.tcl).

source $::env(DESIGN_DIR)/scan_order.tcl

set block [ord::get_db_block]
set chain_count [scan_chain_count $block]
set flops [scan_flops $block]
if {[llength $flops] < $chain_count} {
  error "scan stitch: [llength $flops] scan flops for $chain_count chains"
}
set unplaced 0
foreach flop $flops {
  if {[$flop getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced > [llength $flops] / 100} {
  error "scan stitch: $unplaced of [llength $flops] scan flops are not placed yet"
}

set chains [scan_chains $block [clock_order $block $flops] $chain_count]
stitch_chains $block $chains

set report_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}]
write_chain_report $report_dir/scan_chains_placed.rpt $chains
set crossings [chain_crossings $chains]
puts "scan stitch: $chain_count chains of [join [lmap order $chains {llength $order}] { }] flops;\
  neighbours on one clock net [dict get $crossings same_net], under one clock gate\
  [dict get $crossings same_gate], apart [dict get $crossings other]"
