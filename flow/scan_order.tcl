# Scan chain order along the clock network, and the chain wiring

# The first stage of a synchronizer may go metastable in function, so no chain ends on one.
set ::scan_sync_first_stage {\.stage1(\\?\[|\$)}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# One chain for each scan_in port
proc scan_chain_count {block} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]]} {
      incr count
    }
  }
  return $count
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Clock network below a net
# A load is a scan flop's clock pin, or a cell that passes the clock on: a buffer, an inverter, a
# clock gate or the clock mux. Memories and other registers end the walk.
proc clock_loads {net} {
  set flops {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $name] || [string match *clock_mux* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return [list $flops $cells]
}

proc cell_inputs {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc cell_outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Scan flops below a net, as a count and a sum of places, kept per net
proc subtree_weight {net} {
  set key [$net getName]
  if {[dict exists $::scan_weights $key]} {
    return [dict get $::scan_weights $key]
  }
  dict set ::scan_weights $key {0 0 0}
  lassign [clock_loads $net] flops cells
  set count 0
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [inst_center $flop] fx fy
    incr count
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  foreach cell $cells {
    foreach output [cell_outputs $cell] {
      lassign [subtree_weight $output] sub_count sub_x sub_y
      incr count $sub_count
      set x [expr {$x + $sub_x}]
      set y [expr {$y + $sub_y}]
    }
  }
  dict set ::scan_weights $key [list $count $x $y]
  return [list $count $x $y]
}

# Visiting order of the items on one net
# Each item is a kind (flop or net), the object and its place. A few items are taken nearest first
# from where the chain stands; many items, as on an unbuffered clock net before the tree, in bands
# that run east and west by turns.
proc visit_order {items position} {
  if {[llength $items] <= 64} {
    set order {}
    while {[llength $items]} {
      set best 0
      set best_distance -1
      set index 0
      foreach item $items {
        set item_distance [distance [lindex $item 2] $position]
        if {$best_distance < 0 || $item_distance < $best_distance} {
          set best $index
          set best_distance $item_distance
        }
        incr index
      }
      set item [lindex $items $best]
      set items [lreplace $items $best $best]
      lappend order $item
      set position [lindex $item 2]
    }
    return $order
  }

  set ys [lmap item $items {lindex $item 2 1}]
  set xs [lmap item $items {lindex $item 2 0}]
  set low_y [tcl::mathfunc::min {*}$ys]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $low_y + 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set bands [expr {max(1, round(sqrt([llength $items] * double($height) / (2.0 * $width))))}]
  set by_band [dict create]
  foreach item $items {
    set band [expr {min($bands - 1, int(($bands * ([lindex $item 2 1] - $low_y)) / $height))}]
    dict lappend by_band $band $item
  }
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    if {![dict exists $by_band $band]} {
      continue
    }
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -real $direction -index {2 0} [dict get $by_band $band]]
  }
  return $order
}

# Scan flops in the order of a walk down the clock network, so that the flops below one clock gate,
# and below one leaf buffer once the tree is built, follow each other
proc clock_walk {net position_name} {
  upvar $position_name position
  lassign [clock_loads $net] flops cells
  set items {}
  foreach flop $flops {
    lappend items [list flop $flop [inst_center $flop]]
  }
  foreach cell $cells {
    foreach output [cell_outputs $cell] {
      if {[dict exists $::scan_walked [$output getName]]} {
        continue
      }
      lassign [subtree_weight $output] count x y
      if {$count} {
        lappend items [list net $output [list [expr {$x / $count}] [expr {$y / $count}]]]
      }
    }
  }

  set order {}
  foreach item [visit_order $items $position] {
    lassign $item kind object place
    if {$kind eq "flop"} {
      lappend order $object
      set position $place
    } elseif {![dict exists $::scan_walked [$object getName]]} {
      dict set ::scan_walked [$object getName] 1
      lappend order {*}[clock_walk $object position]
    }
  }
  return $order
}

proc clock_order {block flops} {
  set ::scan_weights [dict create]
  set ::scan_walked [dict create]
  set position {0 0}
  set order [clock_walk [[$block findBTerm clk] getNet] position]

  set seen [dict create]
  foreach flop $order {
    dict set seen $flop 1
  }
  set rest {}
  foreach flop $flops {
    if {![dict exists $seen $flop]} {
      lappend rest $flop
    }
  }
  if {[llength $rest]} {
    utl::warn FLW 960 "Scan order: [llength $rest] scan flops lie below no clock net from clk, so they close the order."
    lappend order {*}$rest
  }
  if {[llength $order] != [llength $flops]} {
    error "scan order: [llength $order] flops ordered of [llength $flops]"
  }
  return $order
}

# Chains
# The walk is cut into equal parts. Each part goes to the pair of test pins, and the direction, that
# keep the wires from the pins to its ends shortest over all chains.
proc port_place {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan order: no port $name"
  }
  set place {0 0}
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set place [list [$box xCenter] [$box yCenter]]
  }
  return $place
}

proc best_assignment {costs parts used} {
  set part [llength $used]
  if {$part == $parts} {
    return [list 0 {}]
  }
  set best ""
  for {set chain 0} {$chain < $parts} {incr chain} {
    if {$chain in $used} {
      continue
    }
    lassign [best_assignment $costs $parts [concat $used $chain]] rest_cost rest
    set cost [expr {[lindex $costs $part $chain] + $rest_cost}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost [concat $chain $rest]]
    }
  }
  return $best
}

proc scan_chains {block order chain_count} {
  set flop_count [llength $order]
  set parts {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
    lappend parts [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
  }

  set costs {}
  set reversed {}
  foreach part $parts {
    set first [inst_center [lindex $part 0]]
    set last [inst_center [lindex $part end]]
    set row_costs {}
    set row_reversed {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set scan_in [port_place $block "scan_in\[$chain\]"]
      set scan_out [port_place $block "scan_out\[$chain\]"]
      set forward [expr {[distance $scan_in $first] + [distance $last $scan_out]}]
      set backward [expr {[distance $scan_in $last] + [distance $first $scan_out]}]
      lappend row_costs [expr {min($forward, $backward)}]
      lappend row_reversed [expr {$backward < $forward}]
    }
    lappend costs $row_costs
    lappend reversed $row_reversed
  }
  set assignment [lindex [best_assignment $costs $chain_count {}] 1]

  set chains [lrepeat $chain_count {}]
  set part_index 0
  foreach part $parts chain $assignment {
    if {[lindex $reversed $part_index $chain]} {
      set part [lreverse $part]
    }

    # Last flop must not be a synchronizer's first stage
    set position [expr {[llength $part] - 1}]
    while {$position >= 0 && [regexp $::scan_sync_first_stage [[lindex $part $position] getName]]} {
      incr position -1
    }
    if {$position < 0} {
      error "scan order: chain $chain holds only synchronizer first stages"
    }
    if {$position != [llength $part] - 1} {
      set tail [lindex $part $position]
      set part [lreplace $part $position $position]
      lappend part $tail
    }
    lset chains $chain $part
    incr part_index
  }
  return $chains
}

# Wiring
proc scan_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Each chain starts on the net that its scan_in port drives, through the port's input buffers, and
# ends on the pin that leads to its scan_out port through the output buffers, or on the port itself.
# Hold repair can turn a port buffer into a hold delay cell, and timing repair can put a pair of
# inverters on the port, and both count as port buffers here too.
proc chain_head {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB[0-9]|INV)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [lindex [cell_outputs $inst] 0]
  }
}

proc chain_tail {block chain} {
  set tail [$block findBTerm "scan_out\[$chain\]"]
  set net [$tail getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 1} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB[0-9]|INV)} [[$inst getMaster] getName]]} {
      break
    }
    set tail [lindex [cell_inputs $inst] 0]
    set net [$tail getNet]
  }
  return $tail
}

proc stitch_chains {block chains} {
  set heads {}
  set tails {}
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lappend heads [chain_head $block $chain]
    lappend tails [chain_tail $block $chain]
  }

  foreach order $chains previous $heads tail $tails {
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [scan_net_of $block [$flop findITerm QN] "[$flop getName]_scan"]
    }

    # The RTL ties scan_out low: that tie goes, and the chain drives the port
    set old_net [$tail getNet]
    if {$old_net ne "NULL"} {
      $tail disconnect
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
    $tail connect $previous
  }
}

# Buffers and inverters that the old order left driving nothing
proc remove_dangling_buffers {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set outputs [cell_outputs $inst]
      if {[llength $outputs] != 1} {
        continue
      }
      set net [lindex $outputs 0]
      if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}

proc write_chain_report {file chains} {
  set report [open $file w]
  set chain 0
  foreach order $chains {
    puts $report "chain $chain length [llength $order] scan_in scan_in\[$chain\] scan_out scan_out\[$chain\]"
    set index 0
    foreach flop $order {
      puts $report "$chain $index [$flop getName]"
      incr index
    }
    incr chain
  }
  close $report
}

# Consecutive flops on one chain by what their clock pins share: the net, the clock gate above it, or
# nothing short of the root
proc clock_group {flop} {
  set net [[$flop findITerm CLK] getNet]
  set leaf [$net getName]
  set gate root
  for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match *clock_mux* [$inst getName]]} {
      set gate [$inst getName]
      break
    }
    set net [[lindex [cell_inputs $inst] 0] getNet]
  }
  return [list $leaf $gate]
}

proc chain_crossings {chains} {
  set counts {same_net 0 same_gate 0 other 0}
  foreach order $chains {
    set previous ""
    foreach flop $order {
      set group [clock_group $flop]
      if {$previous ne ""} {
        if {[lindex $previous 0] eq [lindex $group 0]} {
          dict incr counts same_net
        } elseif {[lindex $previous 1] eq [lindex $group 1]} {
          dict incr counts same_gate
        } else {
          dict incr counts other
        }
      }
      set previous $group
    }
  }
  return $counts
}
