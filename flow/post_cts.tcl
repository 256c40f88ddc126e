# After the tree: memory clock buffers on the register tree, then timing repair

# Database of each step for the clock balance table, where GIU_CLOCK_STAGES names a folder
proc clock_stage {name} {
  if {[info exists ::env(GIU_CLOCK_STAGES)] && $::env(GIU_CLOCK_STAGES) ne ""} {
    file mkdir $::env(GIU_CLOCK_STAGES)
    write_db $::env(GIU_CLOCK_STAGES)/$name.odb
  }
}
clock_stage 1_tree

# Register clock pins, flops and memories alike
proc register_clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
    dict set pins [sta::sta_to_db_pin $pin] 1
  }
  return $pins
}

# Nets below a clock net, through buffers and inverters only, that reach register clock pins. Each
# entry is the net, its driver and the count of inverters above it. Clock gates and the clock mux
# end the walk, because the nets behind them carry another clock or a gated one.
proc leaf_nets {net inversions register_pins} {
  set found {}
  set is_leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[dict exists $register_pins $iterm]} {
      set is_leaf 1
      continue
    }
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      continue
    }
    set below [expr {$inversions + [get_property $cell is_inverter]}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[leaf_nets [$output getNet] $below $register_pins]
      }
    }
  }
  set driver [$net getFirstOutput]
  if {$is_leaf && $driver ne "NULL"} {
    lappend found [list $net [$driver getInst] $inversions]
  }
  return $found
}

# Whether the net into a leaf buffer drives other buffers only, so that a buffer added on it sits at
# the same level of the tree as the leaf buffer
proc feeds_buffers_only {buffer register_pins} {
  foreach iterm [$buffer getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[dict exists $register_pins $load]} {
        return 0
      }
    }
  }
  return 1
}

# Leaf buffers of fenced registers
# A region holds its members and no other cell, so the tree builder places the leaf buffers of the
# registers in a channel region outside it, up to 60 um from them, where the long leaf net slowed the
# clock edge past the 60 ps limit. Such a buffer joins its registers' region, at their centre.
set block [ord::get_db_block]
set register_pins [register_clock_pins]
set leaf_sinks [dict create]
dict for {iterm unused} $register_pins {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict lappend leaf_sinks $net [$iterm getInst]
  }
}
set joined 0
dict for {net sinks} $leaf_sinks {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set groups [lsort -unique [lmap sink $sinks {$sink getGroup}]]
  if {[llength $groups] != 1 || [lindex $groups 0] eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  [lindex $groups 0] addInst $buffer
  set x 0
  set y 0
  foreach sink $sinks {
    set box [$sink getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
  }
  $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  incr joined
}
utl::info FLW 953 "Leaf clock buffers moved into their registers' region: $joined."
clock_stage 2_fenced_leaves

# Memory clock pins
# Each memory gets a buffer of its own beside its clock pins, fed from the input net of the nearest
# leaf buffer whose input net feeds buffers only, so the memory is clocked at the registers' latency.
# A memory hung on a leaf net directly stretched that net by up to 70 um and slowed the edges of
# every register on it to 120 ps.
# Nearly every register sits behind a clock gate, so few leaf buffers drive registers directly. Six
# inverse memories then took one feed net and came 180 ps late, so no feed net takes more than two.
set dbu [$block getDbUnitsPerMicron]
set feed_count [dict create]
set memory_pins {}
foreach entry $::memory_clock_pins {
  lassign $entry iterm net_name
  dict lappend memory_pins [$iterm getInst] $entry
}

# A memory buffer that is already placed is no leaf buffer. Taken as one, it put six memories of the
# inverse row on a single feed net, whose edge then reached the last of them at 190 ps.
set report [open $::env(REPORTS_DIR)/memory_clocks.rpt w]
set memory_buffers [dict create]
set index 0
dict for {memory entries} $memory_pins {
  lassign [lindex $entries 0] first_pin net_name
  set pin_box [$first_pin getBBox]
  set best_leaf ""
  set best_distance -1
  foreach leaf [leaf_nets [$block findNet $net_name] 0 $register_pins] {
    lassign $leaf net driver inversions
    if {$inversions % 2 || [dict exists $memory_buffers $driver] || ![feeds_buffers_only $driver $register_pins]} {
      continue
    }
    set input_net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    if {[dict exists $feed_count $input_net] && [dict get $feed_count $input_net] >= 2} {
      continue
    }
    set driver_box [$driver getBBox]
    set distance [expr {abs([$driver_box xCenter] - [$pin_box xCenter]) + abs([$driver_box yCenter] - [$pin_box yCenter])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_leaf $driver
      set best_distance $distance
    }
  }

  if {$best_leaf eq ""} {
    foreach entry $entries {
      [lindex $entry 0] connect [$block findNet [lindex $entry 1]]
    }
    puts $report "[$memory getName] [lindex $entries 0 1] no leaf buffer"
    continue
  }
  set feed_net ""
  foreach iterm [$best_leaf getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set feed_net [$iterm getNet]
      set input_name [[$iterm getMTerm] getName]
    }
    if {[$iterm isOutputSignal]} {
      set output_name [[$iterm getMTerm] getName]
    }
  }

  # The clock pins of a memory load 25 fF each, several times a register's, so the buffer is the
  # strong cell of the leaf buffer's threshold voltage.
  set master_name [regsub {^BUF[^_]*} [[$best_leaf getMaster] getName] BUFx12f]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clkbuf_memory_$index]
  set memory_net [odb::dbNet_create $block clknet_memory_$index]
  $memory_net setSigType CLOCK
  [$buffer findITerm $input_name] connect $feed_net
  [$buffer findITerm $output_name] connect $memory_net
  foreach entry $entries {
    [lindex $entry 0] connect $memory_net
  }
  $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
  dict set memory_buffers $buffer 1
  dict incr feed_count $feed_net
  puts $report [format "%s clkbuf_memory_%d %s fed from %s, leaf buffer %s at %.1f um" [$memory getName] $index \
    $master_name [$feed_net getName] [$best_leaf getName] [expr {double($best_distance) / $dbu}]]
  incr index
}
close $report
detailed_placement
utl::info FLW 951 "Memory clock buffers beside [dict size $memory_pins] memories."
clock_stage 3_memory_buffers

# Trunk pins
source $::env(DESIGN_DIR)/trunk_spacing.tcl
clock_stage 4_trunk_pins

# Scan chains along the built tree
# Flops on one leaf net share their clock edge, so a shift between them needs no hold buffer. The
# order from placement knew only the clock gates, so the chains are stitched again by the tree.
source $::env(DESIGN_DIR)/scan_order.tcl
set chains [scan_chains $block [clock_order $block [scan_flops $block]] [scan_chain_count $block]]
stitch_chains $block $chains
set removed [remove_dangling_buffers $block]
write_chain_report $::env(REPORTS_DIR)/scan_chains.rpt $chains
set crossings [chain_crossings $chains]
utl::info FLW 952 "Scan chains along the tree: neighbours on one leaf net [dict get $crossings same_net],\
  under one clock gate [dict get $crossings same_gate], apart [dict get $crossings other];\
  $removed buffers of the old order removed."
clock_stage 5_scan_restitch

# Tree balanced again after the edits
# The memory buffers load the feed nets of leaf buffers that the tree builder had already balanced,
# and the fenced leaf buffers and trunk cells move after it, which spread the register arrivals by
# a further 10 to 15 ps. The command comes from the tools' make include.
if {$::env(GIU_CLOCK_REBALANCE) ne ""} {
  estimate_parasitics -placement
  {*}$::env(GIU_CLOCK_REBALANCE)
  detailed_placement
  clock_stage 6_rebalance
}

# Timing repair
# The port budgets count from the mean arrival of the built tree, so the constraints are read again
# before repair. The flow has dropped SDC_FILE by now, so the path comes under our own name.
set ::clock_tree_built 1
source $::env(GIU_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
source $::env(DESIGN_DIR)/region_buffers.tcl
detailed_placement
clock_stage 7_repair

# Hold in every mode
source $::env(DESIGN_DIR)/hold_modes.tcl
clock_stage 8_hold
