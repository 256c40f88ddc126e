# Testbench include from the scan chain list: tasks load_view and check_flops

lassign $argv view_file include_file
set chain_count 8

set input [open $view_file r]
set line_number 0
set chains [dict create]
set current -1
set expected_keys {design chains shift_clock scan_enable test_mode}
set seen_keys {}
proc fail {message} {
  puts stderr "scan view include: $::view_file line $::line_number: $message"
  exit 1
}

while {[gets $input line] >= 0} {
  incr line_number
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set words [split $line " "]
  set key [lindex $words 0]

  if {$key eq "flop"} {
    if {![regexp {^flop (\d+) (\d+) ([01]) (\S+)$} $line -> chain position inversion name]} {
      fail "unparsed flop line"
    }
    if {$chain != $current} {
      fail "flop of chain $chain under the header of chain $current"
    }
    set flops [dict get $chains $chain flops]
    if {$position != [llength $flops]} {
      fail "position $position where [llength $flops] was due"
    }
    lappend flops [list $position $inversion $name]
    dict set chains $chain flops $flops
    continue
  }

  if {$key eq "chain"} {
    if {![regexp {^chain (\d+) scan_in (scan_in\[\d+\]) scan_out (scan_out\[\d+\]) length (\d+) out_inversion ([01])$} \
          $line -> chain scan_in scan_out length out_inversion]} {
      fail "unparsed chain line"
    }
    if {$chain != $current + 1 || $chain >= $chain_count} {
      fail "chain $chain out of order"
    }
    if {$scan_in ne "scan_in\[$chain\]" || $scan_out ne "scan_out\[$chain\]"} {
      fail "chain $chain runs from $scan_in to $scan_out"
    }
    if {$current >= 0 && [llength [dict get $chains $current flops]] != [dict get $chains $current length]} {
      fail "chain $current lists [llength [dict get $chains $current flops]] flops for a length of\
        [dict get $chains $current length]"
    }
    set current $chain
    dict set chains $chain [dict create length $length out_inversion $out_inversion flops {}]
    continue
  }

  if {$key in $expected_keys && $current < 0} {
    lappend seen_keys $key
    continue
  }
  fail "unparsed line"
}
close $input

if {[lsort $seen_keys] ne [lsort $expected_keys]} {
  fail "header lines [join $expected_keys {, }] expected, [join $seen_keys {, }] found"
}
if {[dict size $chains] != $chain_count} {
  fail "[dict size $chains] chains where $chain_count are due"
}
if {[llength [dict get $chains $current flops]] != [dict get $chains $current length]} {
  fail "chain $current lists [llength [dict get $chains $current flops]] flops for a length of\
    [dict get $chains $current length]"
}

set output [open $include_file w]
puts $output "// Written by scripts/scan_view_tb.tcl from [file tail $view_file]"
puts $output "task load_view;"
puts $output "  begin"
dict for {chain entry} $chains {
  puts $output "    length\[$chain\] = [dict get $entry length];"
  puts $output "    out_inversion\[$chain\] = 1'b[dict get $entry out_inversion];"
}
puts $output "  end"
puts $output "endtask"
puts $output ""
puts $output "task check_flops;"
puts $output "  begin"
dict for {chain entry} $chains {
  foreach flop [dict get $entry flops] {
    lassign $flop position inversion name
    puts $output "    check_flop($chain, $position, 1'b$inversion, dut.\\$name .QN);"
  }
}
puts $output "  end"
puts $output "endtask"
close $output
