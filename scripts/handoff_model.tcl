# Read-back of one corner's Liberty model, as one cell in a wrapper

source [file join [file dirname [info script]] handoff_common.tcl]

set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set work $::env(CHECK_DIR)
set library $views/giu_$corner.lib

# Model
if {![file exists $library] || [file size $library] == 0} {
  fail "model $corner: $library is missing or empty"
}
if {[catch {read_liberty $library} message]} {
  fail "model $corner: $library does not read: $message"
}
set cell [get_lib_cells -quiet giu_$corner/giu]
if {$cell eq ""} {
  fail "model $corner: no cell giu in library giu_$corner"
}

# Area against the footprint of the DEF's die outline
set area [get_property $cell area]
set footprint [def_footprint $::env(ROUTED_DEF)]
if {abs($area - $footprint) > 0.001} {
  fail [format "model %s: area %.3f um2 is not the footprint of the L, %.3f um2" $corner $area $footprint]
}
puts [format "model %s: cell giu, area %.3f um2, the footprint of the L" $corner $area]

# Wrapper with the block's own ports, wired straight to the cell
set ports [netlist_ports $::env(NETLIST)]
write_wrapper $::env(NETLIST) $work/giu_wrapper.v
read_verilog $work/giu_wrapper.v
if {![link_design giu_wrapper]} {
  fail "model $corner: the wrapper does not link against the model"
}

# Every port of the netlist is a pin of the model
foreach port $ports {
  lassign $port name direction
  set pin [get_lib_pins -quiet giu_$corner/giu/$name]
  if {$pin eq ""} {
    fail "model $corner: port $name of the netlist has no pin in the model"
  }
  if {[get_property $pin direction] ne $direction} {
    fail "model $corner: pin $name is [get_property $pin direction] in the model and $direction in the netlist"
  }
}
puts "model $corner: [llength $ports] pins, all ports of the netlist"

# Constraints
# The clocks are ideal at the wrapper's ports. The timer then takes the model's clock tree delay off
# its arcs (the least insertion delay at setup, the most at hold), so each budget counts from the
# clock at the block's registers, as the netlist's counts from one register's clock pin.
source $::env(VIEWS_SDC)

# Port slack against the flat netlist
# The model stands for the tree by one insertion delay a clock, where the netlist has each register's
# own, and it cannot follow the bounds that ignore clock latency (resets and crossings). Its port
# slacks therefore differ from the netlist's and are only listed. A port that the netlist times and
# the model does not is a fault of the model.
set ports_table $work/netlist_ports_$corner.tsv
if {![file exists $ports_table]} {
  fail "model $corner: no port table of the netlist read-back at $corner"
}
set flat [open $ports_table]
gets $flat
set compared 0
set rows {}
while {[gets $flat line] >= 0} {
  lassign [split $line \t] name direction setup hold memory
  set port [get_ports $name]
  foreach {side flat_slack} [list max $setup min $hold] {
    set model_slack [get_property $port slack_$side]
    if {$flat_slack eq "INF"} {
      continue
    }
    if {$model_slack eq "INF" || $model_slack > 1e20} {
      fail "model $corner: port $name has $side slack $flat_slack ps in the netlist and none in the model"
    }
    lappend rows [list $name $side $flat_slack $model_slack [expr {$model_slack - $flat_slack}] $memory]
    incr compared
  }
}
close $flat
if {!$compared} {
  fail "model $corner: no timed port to compare"
}

set out [open $work/model_ports_$corner.tsv w]
puts $out "port\tside\tnetlist_ps\tmodel_ps\tdifference_ps\tmemory"
foreach row $rows {
  puts $out [join $row \t]
}
close $out

foreach side {max min} {
  set worst ""
  foreach row $rows {
    if {[lindex $row 1] eq $side && ($worst eq "" || [lindex $row 3] < [lindex $worst 3])} {
      set worst $row
    }
  }
  set differences [lmap row $rows { if {[lindex $row 1] ne $side} continue; lindex $row 4 }]
  puts [format "model %s: %s worst port slack %.1f ps at %s (netlist %.1f ps), model minus netlist %.1f to %.1f ps" \
    $corner $side [lindex $worst 3] [lindex $worst 0] [lindex $worst 2] \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}
report_checks -path_delay min_max -group_path_count 1
puts "model $corner: $compared port checks compared"
puts "HANDOFF PASS model $corner"
