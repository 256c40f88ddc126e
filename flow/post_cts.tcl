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
set ::register_pins [register_clock_pins]
set register_pins $::register_pins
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
# a buffer every GIU_MEMORY_HOP_UM at most and as many as the delay to the target needs. The target is
# the registers' mean arrival plus GIU_MEMORY_OFFSET_PS. The first buffer stands beside the source
# net's nearest cell, so the long wires hang on the chain's own buffers and slow no register.
# Hanging a memory on a leaf net directly stretched that net by up to 70 um and slowed the edges of
# every register on it to 120 ps. A chain fed from a leaf net slowed that net's registers too: in
# sign-off run 10 the chains on four leaf nets took the free registers on them 50 ps late, and the
# memories came 23 to 66 ps after the target, since a leaf buffer's edge slows under two chain inputs.
# So a source net clocks no register pin itself, and each chain is measured once built: a memory
# outside the tolerance gets its chain again with the measured error added to the prediction.
# No net feeds more than two chains.
set dbu [$block getDbUnitsPerMicron]
set memory_pins {}
foreach entry $::memory_clock_pins {
  lassign $entry iterm net_name
  dict lappend memory_pins [$iterm getInst] $entry
}

# Mean arrival of the register clock pins on clk, from estimates of the built tree
set_propagated_clock [all_clocks]
proc register_mean_arrival {register_pins} {
  estimate_parasitics -placement
  set total 0.0
  set count 0
  dict for {iterm unused} $register_pins {
    set pin [sta::db_to_sta_pin $iterm]
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set total [expr {$total + $arrival}]
    if {$count == 0 || $arrival > $::register_latest} {
      set ::register_latest $arrival
    }
    incr count
  }
  return [expr {$total / $count}]
}
set register_mean [register_mean_arrival $register_pins]
set tree_latest $::register_latest

# Nets of the free tree below clk, through buffers and inverters: net, driver, arrival, inversions.
# A chain's input slows every edge on its source net, so only nets that a strong buffer (x12 and up)
# drives are listed, and none that clocks a register or a clock gate itself. With weaker drivers
# allowed, the chains took some registers 56 ps later (a BUFx4 drove one source net); with this
# rule no register moved by more than 18 ps in the trial that was kept.
proc free_tree_nets {net inversions} {
  set found {}
  set driver [$net getFirstOutput]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[dict exists $::register_pins $iterm] || ![regexp {^(BUF|INV)} [$master getName]]} {
      set leaf 1
      break
    }
  }
  if {$driver ne "NULL" && !$leaf && [regexp {^BUFx(1[2-9]|2[0-9])} [[[$driver getInst] getMaster] getName]]} {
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

# Source of one memory's chain: net, driver, arrival, buffers, distance, predicted arrival. The chain
# has the buffers that its length needs, or more where the target lies further ahead. The shortest
# chain wins, then the nearest source.
proc chain_source {tree_nets feed_count x y target bias} {
  set best ""
  foreach entry $tree_nets {
    lassign $entry net driver arrival inversions
    if {$inversions % 2 || ([dict exists $feed_count $net] && [dict get $feed_count $net] >= 2)} {
      continue
    }
    lassign [nearest_on_net $net $x $y] distance
    set length [expr {1 + $distance / $::hop}]
    set by_delay [expr {int(round(($target - $bias - $arrival) / $::buffer_delay))}]
    if {$by_delay > $length} {
      set length $by_delay
    }
    set predicted [expr {$arrival + $length * $::buffer_delay + $bias}]
    if {abs($predicted - $target) > $::tolerance} {
      continue
    }
    if {$best eq "" || $length < [lindex $best 3] || ($length == [lindex $best 3] && $distance < [lindex $best 4])} {
      set best [list $net $driver $arrival $length $distance $predicted]
    }
  }
  return $best
}

# Group of the region that holds a point, or "". A region holds its members and no other cell, so a
# chain buffer inside one joins it, or legalization moves it out, and the source net's wire and the
# chain's delay grow with the move.
proc region_group_at {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        foreach group [$region getGroups] {
          return $group
        }
      }
    }
  }
  return ""
}

proc build_chain {block memory entries source index x y} {
  lassign $source source_net driver arrival length distance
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
  set cells {}
  for {set step 1} {$step <= $length} {incr step} {
    set buffer [odb::dbInst_create $block $master clkbuf_memory_${index}_$step]
    set output_net [odb::dbNet_create $block clknet_memory_${index}_$step]
    $output_net setSigType CLOCK
    [$buffer findITerm $pin_name(INPUT)] connect $input_net
    [$buffer findITerm $pin_name(OUTPUT)] connect $output_net
    set share [expr {double($step - 1) / $length}]
    set buffer_x [expr {int($start_x + ($x - $start_x) * $share)}]
    set buffer_y [expr {int($start_y + ($y - $start_y) * $share)}]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    set group [region_group_at $block $buffer_x $buffer_y]
    if {$group ne ""} {
      $group addInst $buffer
    }
    lappend cells [list $buffer $output_net]
    set input_net $output_net
  }
  foreach entry $entries {
    [lindex $entry 0] connect $input_net
  }
  return [list $master $cells]
}

# Legalization of the chain buffers alone: every other cell is locked, so that a chain buffer, which
# stands on the source net's nearest cell, moves and the tree's cells stay where the tree put them.
proc legalize_chain_buffers {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clkbuf_memory_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc remove_chain {block entries cells} {
  foreach entry $entries {
    [lindex $entry 0] disconnect
  }
  foreach cell $cells {
    lassign $cell buffer net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

proc memory_arrival {entries} {
  set latest ""
  foreach entry $entries {
    set arrival [get_property [sta::db_to_sta_pin [lindex $entry 0]] arrival_max_rise]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

set report [open $::env(REPORTS_DIR)/memory_clocks.rpt w]
set target [expr {$register_mean + $::env(GIU_MEMORY_OFFSET_PS)}]
puts $report [format "register clock pins on clk: mean arrival %.1f ps, memory target %.1f ps" $register_mean $target]
set ::hop [expr {int($::env(GIU_MEMORY_HOP_UM) * $dbu)}]
set ::buffer_delay $::env(GIU_MEMORY_BUFFER_PS)
set ::tolerance $::env(GIU_MEMORY_FEED_TOLERANCE_PS)
set tree_nets [free_tree_nets [$block findNet [lindex [lindex [dict values $memory_pins] 0 0] 1]] 0]
set feed_count [dict create]
set chains [dict create]
set best_chain [dict create]
set bias [dict create]
set index 0
set pending [dict keys $memory_pins]
for {set pass 1} {$pass <= $::env(GIU_MEMORY_PASSES) && [llength $pending]} {incr pass} {
  foreach memory $pending {
    set entries [dict get $memory_pins $memory]
    set pin_box [[lindex $entries 0 0] getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    if {![dict exists $bias $memory]} {
      dict set bias $memory 0.0
    }
    set source [chain_source $tree_nets $feed_count $x $y $target [dict get $bias $memory]]
    if {$source eq ""} {
      foreach entry $entries {
        [lindex $entry 0] connect [$block findNet [lindex $entry 1]]
      }
      puts $report "pass $pass [$memory getName] [lindex $entries 0 1] no source net"
      continue
    }
    lassign [build_chain $block $memory $entries $source $index $x $y] master cells
    dict set chains $memory [list $source $master $cells]
    dict incr feed_count [lindex $source 0]
    incr index
  }
  # Measured arrivals of the built chains, legalized
  legalize_chain_buffers $block
  estimate_parasitics -placement
  set again {}
  foreach memory $pending {
    if {![dict exists $chains $memory]} {
      continue
    }
    lassign [dict get $chains $memory] source master cells
    lassign $source source_net driver arrival length distance predicted
    set entries [dict get $memory_pins $memory]
    set measured [memory_arrival $entries]
    set error [expr {$measured - $target}]
    puts $report [format "pass %d %s %d x %s from %s (driver %s, %.1f ps) over %.1f um: predicted %.1f ps, measured %.1f ps (%+.1f)" \
      $pass [$memory getName] $length [$master getName] [$source_net getName] [$driver getName] $arrival \
      [expr {double($distance) / $dbu}] $predicted $measured $error]
    if {![dict exists $best_chain $memory] || abs($error) < [lindex [dict get $best_chain $memory] 0]} {
      dict set best_chain $memory [list [expr {abs($error)}] $source]
    }
    if {abs($error) > $::tolerance && $pass < $::env(GIU_MEMORY_PASSES)} {
      dict set bias $memory [expr {[dict get $bias $memory] + $error}]
      remove_chain $block $entries $cells
      dict incr feed_count $source_net -1
      dict unset chains $memory
      lappend again $memory
    }
  }
  set pending $again
}

# A memory whose last chain missed by more than an earlier one gets the earlier chain back
set restored 0
dict for {memory chain} $chains {
  lassign $chain source master cells
  set entries [dict get $memory_pins $memory]
  lassign [dict get $best_chain $memory] best_error best_source
  if {$best_source eq $source} {
    continue
  }
  remove_chain $block $entries $cells
  dict incr feed_count [lindex $source 0] -1
  set x [[[lindex $entries 0 0] getBBox] xCenter]
  set y [[[lindex $entries 0 0] getBBox] yCenter]
  lassign [build_chain $block $memory $entries $best_source $index $x $y] master cells
  dict set chains $memory [list $best_source $master $cells]
  dict incr feed_count [lindex $best_source 0]
  incr index
  incr restored
}
if {$restored} {
  legalize_chain_buffers $block
  estimate_parasitics -placement
  dict for {memory chain} $chains {
    set measured [memory_arrival [dict get $memory_pins $memory]]
    puts $report [format "kept %s: measured %.1f ps (%+.1f)" [$memory getName] $measured [expr {$measured - $target}]]
  }
}
set chains_mean [register_mean_arrival $register_pins]
puts $report [format "register clock pins on clk with the chains: mean %.1f ps (%+.1f), latest %.1f ps (%+.1f)" \
  $chains_mean [expr {$chains_mean - $register_mean}] $::register_latest [expr {$::register_latest - $tree_latest}]]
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
