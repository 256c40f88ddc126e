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
# Each memory gets a chain of buffers of its own, from a net of the free tree to its clock pins, with
# a buffer every GIU_MEMORY_HOP_UM at most. The source is the nearest net whose edge arrives as many
# buffers ahead of the registers' mean as the chain holds, so the memory is clocked at the registers'
# latency. The first buffer stands beside the source net's nearest cell, so the long wires hang on
# the chain's own buffers and slow no register.
# Hanging a memory on a leaf net directly stretched that net by up to 70 um and slowed the edges of
# every register on it to 120 ps. A buffer beside the memory, fed from the input net of the nearest
# leaf buffer, served while most registers were free. With nearly every register behind a clock gate
# few leaf buffers drive registers, six inverse memories took one feed net 100 um long, and the
# registers on that net came up to 170 ps late. No net feeds more than two chains.
set dbu [$block getDbUnitsPerMicron]
set memory_pins {}
foreach entry $::memory_clock_pins {
  lassign $entry iterm net_name
  dict lappend memory_pins [$iterm getInst] $entry
}

# Mean arrival of the register clock pins on clk, from estimates of the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set total 0.0
set count 0
dict for {iterm unused} $register_pins {
  set pin [sta::db_to_sta_pin $iterm]
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} {
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set register_mean [expr {$total / $count}]

# Nets of the free tree below clk, through buffers and inverters: net, driver, arrival, inversions
proc free_tree_nets {net inversions} {
  set found {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set arrival [get_property [sta::db_to_sta_pin $driver] arrival_max_rise]
    lappend found [list $net [$driver getInst] $arrival $inversions]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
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
        lappend found {*}[free_tree_nets [$output getNet] $below]
      }
    }
  }
  return $found
}

# Nearest cell of a net to a point: distance and location
proc nearest_on_net {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance [$box xCenter] [$box yCenter]]
    }
  }
  return $best
}

set report [open $::env(REPORTS_DIR)/memory_clocks.rpt w]
puts $report [format "register clock pins on clk: mean arrival %.1f ps" $register_mean]
set hop [expr {int($::env(GIU_MEMORY_HOP_UM) * $dbu)}]
set buffer_delay $::env(GIU_MEMORY_BUFFER_PS)
set tolerance $::env(GIU_MEMORY_FEED_TOLERANCE_PS)
set tree_nets [free_tree_nets [$block findNet [lindex [lindex [dict values $memory_pins] 0 0] 1]] 0]
set feed_count [dict create]
set index 0
dict for {memory entries} $memory_pins {
  lassign [lindex $entries 0] first_pin net_name
  set pin_box [$first_pin getBBox]
  set x [$pin_box xCenter]
  set y [$pin_box yCenter]
  set best ""
  foreach entry $tree_nets {
    lassign $entry net driver arrival inversions
    if {$inversions % 2 || ([dict exists $feed_count $net] && [dict get $feed_count $net] >= 2)} {
      continue
    }
    lassign [nearest_on_net $net $x $y] distance
    set length [expr {1 + $distance / $hop}]
    if {abs($arrival + $length * $buffer_delay - $register_mean) > $tolerance} {
      continue
    }
    if {$best eq "" || $distance < [lindex $best 4]} {
      set best [list $net $driver $arrival $length $distance]
    }
  }

  if {$best eq ""} {
    foreach entry $entries {
      [lindex $entry 0] connect [$block findNet [lindex $entry 1]]
    }
    puts $report "[$memory getName] [lindex $entries 0 1] no source net"
    continue
  }
  lassign $best source_net driver arrival length distance
  lassign [nearest_on_net $source_net $x $y] unused start_x start_y

  # The clock pins of a memory load 25 fF each, several times a register's, so the buffers are the
  # strong cell of the source driver's threshold voltage.
  set flavour _ASAP7_75t_R
  regexp {_ASAP7_75t_[A-Z]+$} [[$driver getMaster] getName] flavour
  set master [[ord::get_db] findMaster BUFx12f$flavour]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin_name([$mterm getIoType]) [$mterm getName]
    }
  }
  set input_net $source_net
  for {set step 1} {$step <= $length} {incr step} {
    set buffer [odb::dbInst_create $block $master clkbuf_memory_${index}_$step]
    set output_net [odb::dbNet_create $block clknet_memory_${index}_$step]
    $output_net setSigType CLOCK
    [$buffer findITerm $pin_name(INPUT)] connect $input_net
    [$buffer findITerm $pin_name(OUTPUT)] connect $output_net
    set share [expr {$length == 1 ? 1.0 : double($step - 1) / ($length - 1)}]
    $buffer setLocation [expr {int($start_x + ($x - $start_x) * $share)}] [expr {int($start_y + ($y - $start_y) * $share)}]
    $buffer setPlacementStatus PLACED
    set input_net $output_net
  }
  foreach entry $entries {
    [lindex $entry 0] connect $input_net
  }
  dict incr feed_count $source_net
  puts $report [format "%s %d x %s from %s (driver %s, %.1f ps) over %.1f um" [$memory getName] $length \
    [$master getName] [$source_net getName] [$driver getName] $arrival [expr {double($distance) / $dbu}]]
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
