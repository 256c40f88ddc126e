# Scan chain stitching by location after the first global placement

set chain_count 8
if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_count $::env(SCAN_CHAINS)
}

# The first stage of a synchronizer may go metastable in function, so no chain ends on one.
set sync_first_stage {\.stage1(\\?\[|\$)}

set block [ord::get_db_block]

# Scan flops and their places
set flops {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  set box [$inst getBBox]
  lappend flops [list $inst [$box xCenter] [$box yCenter]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan stitch: $flop_count scan flops for $chain_count chains"
}
if {$unplaced > $flop_count / 100} {
  error "scan stitch: $unplaced of $flop_count scan flops are not placed yet"
}

# Chain order
# The die is cut into vertical strips of equal flop count, one chain each. A chain runs up the west half
# of its strip and back down the east half, so both of its ends lie near the south edge, where the test
# pins are.
proc strip_order {members} {
  set by_x [lsort -real -index 1 $members]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

set by_x [lsort -real -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  set members [lrange $by_x $start [expr {$start + $length - 1}]]
  incr start $length
  set order [strip_order $members]

  # Last flop must not be a synchronizer's first stage
  set last [expr {[llength $order] - 1}]
  set position $last
  while {$position >= 0 && [regexp $sync_first_stage [[lindex $order $position 0] getName]]} {
    incr position -1
  }
  if {$position < 0} {
    error "scan stitch: chain $chain holds only synchronizer first stages"
  }
  if {$position != $last} {
    set tail [lindex $order $position]
    set order [lreplace $order $position $position]
    lappend order $tail
  }
  lappend chains $order
}

# Scan ports, west to east where they are placed
proc port_x {port} {
  set x 0
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    set x [$box xCenter]
  }
  return $x
}

set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no ports scan_in\[$chain\] and scan_out\[$chain\]"
  }
  lappend ports [list $chain [port_x $scan_in] $scan_in $scan_out]
}
set ports [lsort -real -index 1 $ports]

# Wiring
proc net_of {block term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

set report_dir .
if {[info exists ::env(REPORTS_DIR)]} {
  set report_dir $::env(REPORTS_DIR)
}
set report [open $report_dir/scan_chains.rpt w]

foreach port_entry $ports order $chains {
  lassign $port_entry chain x scan_in scan_out

  set previous [net_of $block $scan_in "scan_in\[$chain\]"]
  foreach member $order {
    set flop [lindex $member 0]
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [net_of $block [$flop findITerm QN] "[$flop getName]_scan"]
  }

  # The RTL ties scan_out low: drop that tie and drive the port from the chain
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    set iterms [$old_net getITerms]
    if {![llength [$old_net getBTerms]] && [llength $iterms] == 1} {
      set driver [[lindex $iterms 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $previous

  puts $report "chain $chain length [llength $order] scan_in [$scan_in getName] scan_out [$scan_out getName]"
  set index 0
  foreach member $order {
    puts $report "$chain $index [[lindex $member 0] getName]"
    incr index
  }
}
close $report

set lengths {}
foreach order $chains {
  lappend lengths [llength $order]
}
puts "scan stitch: $chain_count chains of [join $lengths { }] flops"
