# Scan chain view of a placed or routed database: DEF SCANCHAINS and a chain list with polarities

set database $::env(SCAN_ODB)
set view_dir $::env(SCAN_VIEW_DIR)
read_db $database

# A broken copy for the failing cases
if {[info exists ::env(BREAK_SCAN)]} {
  source $::env(BREAK_SCAN)
}

set block [ord::get_db_block]
set chain_count 8

set failures 0
proc fail {message} {
  puts "SCAN VIEW FAIL: $message"
  incr ::failures
}

source [file join [file dirname [info script]] scan_trace.tcl]

proc describe {load} {
  lassign $load kind object inversion
  if {$kind eq "port"} {
    return "port [$object getName]"
  }
  return "[verilog_name [$object getName]]/SI"
}

# Chains from scan_in to scan_out
set chained [dict create]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in_name "scan_in\[$chain\]"
  set scan_out_name "scan_out\[$chain\]"
  set scan_in [$block findBTerm $scan_in_name]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "chain $chain: no port $scan_in_name or no net on it"
    continue
  }

  set net [$scan_in getNet]
  set inversion 0
  set from "port $scan_in_name"
  set flops {}
  set path_buffers 0
  set path_inverters 0
  set complete 0
  while {1} {
    set loads [scan_loads $net $inversion]
    if {[llength $loads] == 0} {
      fail "chain $chain: $from reaches no scan input and no scan output"
      break
    }
    if {[llength $loads] > 1} {
      set targets [lmap load $loads {describe $load}]
      fail "chain $chain: $from branches to [join $targets {, }]"
      break
    }
    lassign [lindex $loads 0] kind object inversion buffers inverters
    incr path_buffers $buffers
    incr path_inverters $inverters
    if {$kind eq "port"} {
      if {[$object getName] ne $scan_out_name} {
        fail "chain $chain: $from ends at port [$object getName], not at $scan_out_name"
        break
      }
      set complete 1
      break
    }
    set name [$object getName]
    if {[dict exists $chained $name]} {
      lassign [dict get $chained $name] other_chain other_position
      fail "chain $chain: $from reaches [verilog_name $name], which is already on chain $other_chain at\
        position $other_position"
      break
    }
    dict set chained $name "$chain [llength $flops]"
    lappend flops [list $object $inversion]

    set output [$object findITerm QN]
    if {[$output getNet] eq "NULL"} {
      fail "chain $chain: [verilog_name $name] has no net on QN"
      break
    }
    set net [$output getNet]
    set inversion [expr {$inversion ^ 1}]
    set from "[verilog_name $name]/QN"
  }
  if {$complete} {
    lappend chains [list $chain $scan_in_name $scan_out_name $flops $inversion $path_buffers $path_inverters]
  }
}

# Every scan flop on exactly one chain
set scan_flops 0
set left_out {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "flop"} {
    continue
  }
  incr scan_flops
  if {![dict exists $chained [$inst getName]]} {
    lappend left_out [verilog_name [$inst getName]]
  }
}
if {[llength $left_out]} {
  fail "[llength $left_out] of $scan_flops scan flops are on no chain, first [lindex $left_out 0]"
}

# Scan enable reaches every SE pin through buffers alone
set enable_roots [dict create]
proc enable_root {net} {
  set path {}
  set inversion 0
  while {1} {
    if {[dict exists $::enable_roots [$net getId]]} {
      lassign [dict get $::enable_roots [$net getId]] root root_inversion
      set inversion [expr {$inversion ^ $root_inversion}]
      break
    }
    lappend path [list [$net getId] $inversion]
    set driver_port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver_port [$bterm getName]
      }
    }
    if {$driver_port ne ""} {
      set root "port $driver_port"
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      set root "no driver on [$net getName]"
      break
    }
    set inst [$driver getInst]
    set kind [cell_kind $inst]
    if {$kind ni {buffer inverter}} {
      set root "[verilog_name [$inst getName]] ([[$inst getMaster] getName])"
      break
    }
    set net [[signal_pin $inst INPUT] getNet]
    if {$net eq "NULL"} {
      set root "no net on the input of [verilog_name [$inst getName]]"
      break
    }
    set inversion [expr {$inversion ^ ($kind eq "inverter")}]
  }
  foreach entry $path {
    lassign $entry id path_inversion
    dict set ::enable_roots $id [list $root [expr {$inversion ^ $path_inversion}]]
  }
  return [list $root $inversion]
}

set enable_faults 0
foreach chain_entry $chains {
  foreach flop_entry [lindex $chain_entry 3] {
    set flop [lindex $flop_entry 0]
    set net [[$flop findITerm SE] getNet]
    if {$net eq "NULL"} {
      set source "no net"
      set inversion 0
    } else {
      lassign [enable_root $net] source inversion
    }
    if {$source ne "port scan_en" || $inversion} {
      if {!$enable_faults} {
        fail "[verilog_name [$flop getName]]/SE is driven from $source with inversion $inversion, not from port scan_en"
      }
      incr enable_faults
    }
  }
}
if {$enable_faults > 1} {
  fail "$enable_faults scan flops in all take SE from elsewhere than port scan_en"
}

if {$failures} {
  puts "SCAN VIEW FAIL: $failures problems in $database"
  exit 1
}

# Test settings of the shift and capture modes, as the mode constraints set them. Of these the trace
# checks the level of scan_en alone.
set shift_clock clk
set shift_period_ns 10.0

# Chain list
file mkdir $view_dir
set list_file [open $view_dir/giu_scan_chains.txt.part w]
puts $list_file "# Scan chains of giu, written by scripts/scan_view.tcl from [file tail $database]"
puts $list_file "design giu"
puts $list_file "chains $chain_count"
puts $list_file "shift_clock $shift_clock rising period_ns $shift_period_ns"
puts $list_file "scan_enable scan_en active_high"
puts $list_file "test_mode test_mode shift 1 capture 1 function 0"
foreach chain_entry $chains {
  lassign $chain_entry chain scan_in_name scan_out_name flops out_inversion
  puts $list_file "chain $chain scan_in $scan_in_name scan_out $scan_out_name length [llength $flops]\
    out_inversion $out_inversion"
  set position 0
  foreach flop_entry $flops {
    lassign $flop_entry flop inversion
    puts $list_file "flop $chain $position $inversion [verilog_name [$flop getName]]"
    incr position
  }
}
close $list_file

# DEF scan chains
# Each chain is a partition of its own, so that a reordering tool keeps every flop on its chain and
# every chain at its length. OpenROAD's DEF reader also refuses a chain without a partition.
set def_file [open $view_dir/giu_scan.def.part w]
puts $def_file "VERSION 5.8 ;"
puts $def_file "DIVIDERCHAR \"/\" ;"
puts $def_file "BUSBITCHARS \"\[\]\" ;"
puts $def_file "DESIGN giu ;"
puts $def_file "UNITS DISTANCE MICRONS [$block getDbUnitsPerMicron] ;"
puts $def_file ""
puts $def_file "SCANCHAINS [llength $chains] ;"
foreach chain_entry $chains {
  lassign $chain_entry chain scan_in_name scan_out_name flops out_inversion
  puts $def_file "  - chain_$chain"
  puts $def_file "    + PARTITION chain_$chain"
  puts $def_file "    + START PIN $scan_in_name"
  puts $def_file "    + ORDERED"
  foreach flop_entry $flops {
    puts $def_file "      [[lindex $flop_entry 0] getName] ( IN SI ) ( OUT QN )"
  }
  puts $def_file "    + STOP PIN $scan_out_name ;"
}
puts $def_file "END SCANCHAINS"
puts $def_file ""
puts $def_file "END DESIGN"
close $def_file

file rename -force $view_dir/giu_scan_chains.txt.part $view_dir/giu_scan_chains.txt
file rename -force $view_dir/giu_scan.def.part $view_dir/giu_scan.def

foreach chain_entry $chains {
  lassign $chain_entry chain scan_in_name scan_out_name flops out_inversion path_buffers path_inverters
  set inverted_flops 0
  foreach flop_entry $flops {
    incr inverted_flops [lindex $flop_entry 1]
  }
  puts "chain $chain: $scan_in_name to $scan_out_name, [llength $flops] flops, $inverted_flops of them\
    inverted at SI, scan_out inversion $out_inversion, $path_buffers buffers and $path_inverters inverters on the path"
}
puts "SCAN VIEW PASS: $chain_count chains, [dict size $chained] of $scan_flops scan flops, SE from scan_en"
