# Register clock arrivals of one layout at SS in func mode, by branch class
# Gated branches lie behind a clock gate, free branches reach the registers through buffers and
# inverters alone, and memories are the macros' clock pins. Figures are in ps.

set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(CLOCK_ODB)
set stage $::env(STAGE)

set ::clock_tree_built 1
read_sdc constraints/giu_func.sdc
set parasitics $::env(PARASITICS)
switch -glob -- $parasitics {
  *.spef {
    read_spef $parasitics
  }
  extract {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  }
  placement - global_routing {
    source $::env(DESIGN_DIR)/wire_rc.tcl
    estimate_parasitics -$parasitics
  }
  default {
    puts "BALANCE FAIL: parasitics '$parasitics' is neither a SPEF, extract, placement nor global_routing"
    exit 1
  }
}

# Nets of the clock network with whether a clock gate lies above them
proc gated_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend pending [list [[$block findBTerm [get_full_name $source]] getNet] 0]
    }
  }
  set nets {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net gated
    if {$net eq "NULL" || [dict exists $nets $net]} {
      continue
    }
    dict set nets $net $gated
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [sta::db_to_sta_inst [$iterm getInst]]
      set is_gate [get_property $cell is_clock_gate]
      if {[get_property $cell is_macro] || ([get_property $cell is_sequential] && !$is_gate)} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [list [$output getNet] [expr {$gated || $is_gate}]]
        }
      }
    }
  }
  return $nets
}

# Arrival of the rising edge at each clock pin, late, by clock and class
set gated [gated_nets]
set arrivals {}
set unclocked 0
foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set is_memory [[$inst getMaster] isBlock]
  if {![get_property $pin is_register_clock] && !$is_memory} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [$iterm getNet] eq "NULL" || ![dict exists $gated [$iterm getNet]]} {
    incr unclocked
    continue
  }
  if {$is_memory} {
    set class memory
  } elseif {[dict get $gated [$iterm getNet]]} {
    set class gated
  } else {
    set class free
  }
  set arrival [get_property $pin arrival_max_rise]
  set clock [get_name [lindex $clocks 0]]
  set by_class [expr {[dict exists $arrivals $clock] ? [dict get $arrivals $clock] : {}}]
  dict lappend by_class $class [list $arrival [get_full_name $pin]]
  dict set arrivals $clock $by_class
}

# Least, 1st and 99th percentile and most of a sorted list of arrivals
proc spread {entries} {
  set values [lsort -real [lmap entry $entries { lindex $entry 0 }]]
  set count [llength $values]
  set low [lindex $values [expr {int(floor(0.01 * ($count - 1)))}]]
  set high [lindex $values [expr {int(ceil(0.99 * ($count - 1)))}]]
  list $count [lindex $values 0] $low $high [lindex $values end]
}

puts [format "BALANCE %-28s %-5s %-7s %6s %7s %7s %7s %7s %7s %7s" stage clock class pins least p1 p99 most \
  p1-p99 spread]
dict for {clock by_class} $arrivals {
  set everything {}
  set registers {}
  foreach class {gated free memory} {
    if {![dict exists $by_class $class]} {
      continue
    }
    set entries [dict get $by_class $class]
    lappend everything {*}$entries
    if {$class ne "memory"} {
      lappend registers {*}$entries
    }
    lassign [spread $entries] count least low high most
    puts [format "BALANCE %-28s %-5s %-7s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $stage $clock $class $count \
      $least $low $high $most [expr {$high - $low}] [expr {$most - $least}]]
  }
  foreach {class entries} [list registers $registers all $everything] {
    if {[llength $entries] == 0} {
      continue
    }
    lassign [spread $entries] count least low high most
    puts [format "BALANCE %-28s %-5s %-7s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $stage $clock $class $count \
      $least $low $high $most [expr {$high - $low}] [expr {$most - $least}]]
  }

  # Memories against the registers' mean
  if {[llength $registers] && [dict exists $by_class memory]} {
    set total 0.0
    foreach entry $registers {
      set total [expr {$total + [lindex $entry 0]}]
    }
    set mean [expr {$total / [llength $registers]}]
    foreach entry [lsort -real -index 0 [dict get $by_class memory]] {
      lassign $entry arrival name
      puts [format "MEMORY  %-28s %-5s %-40s %7.1f %+7.1f" $stage $clock $name $arrival [expr {$arrival - $mean}]]
    }
  }
}
puts "BALANCE $stage: $unclocked clock pins on no clock or off the network"

# Clock gates against the registers below them
# For each gate, the registers that its output reaches through buffers and inverters, the distance
# from the gate to their centre, and their arrivals. Distances are in um.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc below_gate {net} {
  set registers {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [sta::db_to_sta_inst $inst]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

set gate_rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![get_property [sta::db_to_sta_inst $inst] is_clock_gate]} {
    continue
  }
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set registers [below_gate $output]
  if {![llength $registers]} {
    puts "GATES $stage: [$inst getName] drives no register"
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  set sum_x 0.0
  set sum_y 0.0
  set arrivals {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend arrivals [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  }
  set count [llength $registers]
  set distance [expr {(abs($sum_x / $count - $gate_x) + abs($sum_y / $count - $gate_y)) / $dbu}]
  set arrivals [lsort -real $arrivals]
  lappend gate_rows [list $distance $count [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [$inst getName]]
}

if {[llength $gate_rows]} {
  set by_distance [lsort -real -index 0 $gate_rows]
  set gates [llength $by_distance]
  set median [lindex $by_distance [expr {$gates / 2}] 0]
  set p90 [lindex $by_distance [expr {int(ceil(0.9 * ($gates - 1)))}] 0]
  set widest [lindex [lsort -real -index 2 $gate_rows] end]
  puts [format "GATES %-28s %4d gates, gate to its registers' centre: median %.1f um, p90 %.1f um, most %.1f um (%s,\
    %d registers); widest spread below one gate %.1f ps (%s)" $stage $gates $median $p90 [lindex $by_distance end 0] \
    [lindex $by_distance end 3] [lindex $by_distance end 1] [lindex $widest 2] [lindex $widest 3]]
}
