# Shifts of a routed layout's scan chains by what the two flops' clock pins share, with the buffers
# and inverters on each shift path

source scripts/scan_trace.tcl
source flow/scan_order.tcl

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

set shifts [dict create same_net 0 same_gate 0 other 0]
set path_cells [dict create same_net 0 same_gate 0 other 0]
set flops 0
foreach flop [scan_flops $block] {
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  incr flops
  set group [clock_group $flop]
  foreach load [scan_loads [$output getNet] 0] {
    lassign $load kind object inversion buffers inverters
    if {$kind ne "flop"} {
      continue
    }
    set next [clock_group $object]
    if {[lindex $group 0] eq [lindex $next 0]} {
      set share same_net
    } elseif {[lindex $group 1] eq [lindex $next 1]} {
      set share same_gate
    } else {
      set share other
    }
    dict incr shifts $share
    dict incr path_cells $share [expr {$buffers + $inverters}]
  }
}
if {!$flops} {
  error "scan groups: no scan flop with an output net in $::env(SCAN_ODB)"
}

foreach {share label} {same_net "one clock net" same_gate "one clock gate, other nets" other "apart"} {
  puts [format "SCAN GROUPS %-27s %6d shifts, %6d buffers and inverters" $label [dict get $shifts $share] \
    [dict get $path_cells $share]]
}
