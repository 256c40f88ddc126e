#!/usr/bin/env tclsh
# SLVT share of the standard cells in a netlist, against the specification's limit
# Usage: check_slvt.tcl NETLIST [LIMIT_PERCENT]

if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts stderr "usage: check_slvt.tcl NETLIST \[LIMIT_PERCENT\]"
  exit 2
}
lassign $argv netlist limit
if {$limit eq ""} {
  set limit 32
}

set input [open $netlist]
set text [read $input]
close $input

# Modules defined in the netlist itself are hierarchy, not cells
set modules [regexp -all -inline -line {^\s*module\s+(\S+)} $text]
set defined {}
foreach {match name} $modules {
  lappend defined $name
}

# Instances: a master name, an instance name and an opening parenthesis
set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri wand wor}
set count(all) 0
set count(slvt) 0
set count(physical) 0
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
  if {$master in $keywords || $master in $defined} {
    continue
  }
  if {[regexp {^fake(ram|regfile)_} $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> vt]} {
    puts stderr "check_slvt: $master is neither a standard cell nor a memory"
    exit 1
  }

  # Taps, fillers and decaps carry no logic
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr count(physical)
    continue
  }
  incr count(all)
  if {$vt eq "SL"} {
    incr count(slvt)
  }
}

if {$count(all) == 0} {
  puts stderr "check_slvt: no standard cells in $netlist"
  exit 1
}
set share [expr {100.0 * $count(slvt) / $count(all)}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "SLVT %s: %d of %d cells (%.1f%%), limit %s%%, %d physical cells left out" \
  $verdict $count(slvt) $count(all) $share $limit $count(physical)]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
