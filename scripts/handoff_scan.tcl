# Read-back of the scan chain views: the DEF scan chains on the routed DEF, written again and compared
# with the chain list

source [file join [file dirname [info script]] handoff_common.tcl]

set views $::env(VIEWS_DIR)
set check_dir $::env(CHECK_DIR)
foreach view {giu_scan.def giu_scan_chains.txt} {
  if {![file exists $views/$view] || [file size $views/$view] == 0} {
    fail "scan: $views/$view is missing or empty"
  }
}

# Chain list
set chain_list [dict create]
set file [open $views/giu_scan_chains.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) scan_in (\S+) scan_out (\S+) length (\d+) out_inversion [01]$} $line -> chain scan_in \
        scan_out length]} {
    dict set chain_list $chain [dict create scan_in $scan_in scan_out $scan_out length $length flops {}]
    set flops {}
  } elseif {[regexp {^flop (\d+) \d+ [01] (\S+)$} $line -> chain name]} {
    lappend flops $name
    dict set chain_list $chain flops $flops
  }
}
close $file
if {[dict size $chain_list] != 8} {
  fail "scan: [dict size $chain_list] chains in the chain list"
}

# Routed DEF without its nets, with the scan chains in place of them
set combined $check_dir/scan_readback_in.def
set input [open $::env(ROUTED_DEF)]
set output [open $combined w]
set skip 0
while {[gets $input line] >= 0} {
  if {[regexp {^(SPECIALNETS|NETS) } $line]} {
    set skip 1
  }
  if {[string match "END DESIGN*" $line]} {
    break
  }
  if {!$skip} {
    puts $output $line
  }
  if {[regexp {^END (SPECIALNETS|NETS)} $line]} {
    set skip 0
  }
}
close $input
set input [open $views/giu_scan.def]
set inside 0
while {[gets $input line] >= 0} {
  if {[string match "SCANCHAINS *" $line]} {
    set inside 1
  }
  if {$inside} {
    puts $output $line
  }
  if {[string match "END SCANCHAINS*" $line]} {
    set inside 0
  }
}
close $input
puts $output "END DESIGN"
close $output

read_lef $::env(TECH_LEF)
set lef_dir $::env(PLATFORM_DIR)/lef
foreach vt {R L SL} {
  read_lef [glob $lef_dir/asap7sc7p5t_28_${vt}_1x_*.lef]
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeregfile_128x64.lef
if {[catch {read_def $combined} message]} {
  fail "scan: the routed DEF with the scan chains does not read: $message"
}
set read_chains [llength [[[ord::get_db_block] getDft] getScanChains]]
if {$read_chains != 8} {
  fail "scan: $read_chains chains read from giu_scan.def"
}

# Scan chains as the reader writes them again
set written $check_dir/scan_readback_out.def
write_def $written
set input [open $written]
set text [read $input]
close $input
if {![regexp {\nSCANCHAINS (\d+) ;\n(.*)\nEND SCANCHAINS} $text -> count section]} {
  fail "scan: no scan chains in the DEF written again"
}
set written_chains [dict create]
foreach entry [lrange [split [string map {"\n- " "\x01"} "\n$section"] "\x01"] 1 end] {
  set words [regexp -all -inline {\S+} $entry]
  set name [lindex $words 0]
  set start [lindex $words [expr {[lsearch -exact $words START] + 2}]]
  set stop [lindex $words [expr {[lsearch -exact $words STOP] + 2}]]
  set ordered [lsearch -exact $words ORDERED]
  set flops {}
  set pins_right 1
  for {set index [expr {$ordered + 1}]} {$index + 8 < [llength $words]} {incr index 9} {
    if {[lindex $words $index] eq "+"} {
      break
    }
    lappend flops [string map {\\ {}} [lindex $words $index]]
    if {[lrange $words [expr {$index + 1}] [expr {$index + 8}]] ne {( IN SI ) ( OUT QN )}} {
      set pins_right 0
    }
  }
  dict set written_chains $name [dict create start $start stop $stop flops $flops pins_right $pins_right]
}

dict for {chain entry} $chain_list {
  set name chain_$chain
  if {![dict exists $written_chains $name]} {
    fail "scan: chain $name of the chain list is not in giu_scan.def"
  }
  set read [dict get $written_chains $name]
  if {[dict get $read start] ne "[dict get $entry scan_in]" || [dict get $read stop] ne "[dict get $entry scan_out]"} {
    fail "scan: $name runs from [dict get $read start] to [dict get $read stop] in the DEF"
  }
  if {[dict get $read flops] ne [dict get $entry flops]} {
    fail "scan: $name holds another order of flops in the DEF than in the chain list"
  }
  if {[llength [dict get $entry flops]] != [dict get $entry length]} {
    fail "scan: $name lists [llength [dict get $entry flops]] flops for a length of [dict get $entry length]"
  }
  if {![dict get $read pins_right]} {
    fail "scan: $name has a flop without ( IN SI ) ( OUT QN ) in the DEF"
  }
  puts "scan: $name from [dict get $read start] to [dict get $read stop], [llength [dict get $read flops]] flops,\
    the chain list's order"
}
puts "HANDOFF PASS scan"
