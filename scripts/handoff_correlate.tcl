# Port slack of one corner's Liberty model against the flat netlist with that corner's SPEF

source [file join [file dirname [info script]] handoff_common.tcl]

set corner $::env(CORNER)
set side $::env(SIDE)
set views $::env(VIEWS_DIR)
set work $::env(CORRELATE_DIR)
set label "correlate $corner $side"
set groups {rpt apb pc sts}

# The kit's own Liberty warnings, and the clk and pclk pair, which is asynchronous by design
suppress_msg 1212 1010
read_corner_libraries $::env(PLATFORM_DIR) $corner
foreach view [list giu.v giu_$corner.spef giu_$corner.lib] {
  if {![file exists $views/$view] || [file size $views/$view] == 0} {
    fail "$label: $views/$view is missing or empty"
  }
}
if {$side eq "netlist"} {
  read_verilog $views/giu.v
  if {![link_design giu]} {
    fail "$label: giu.v does not link"
  }
  if {[catch {read_spef $views/giu_$corner.spef} message]} {
    fail "$label: the SPEF does not read: $message"
  }
} elseif {$side eq "model"} {
  if {[catch {read_liberty $views/giu_$corner.lib} message]} {
    fail "$label: giu_$corner.lib does not read: $message"
  }
  write_wrapper $views/giu.v $work/giu_wrapper_$corner.v
  read_verilog $work/giu_wrapper_$corner.v
  if {![link_design giu_wrapper]} {
    fail "$label: the wrapper does not link against the model"
  }
} else {
  fail "correlate $corner: SIDE is $side, not netlist or model"
}

# Constraints
# The project's budgets count from a register clock pin (-reference_pin), which the model has no pin
# for. Without the built-tree flag the views' SDC gives every budget against the clock at its port,
# and both sides read it so. The clocks are propagated on both sides: the netlist through its own
# tree, the model through its arcs, which carry the tree. With ideal clocks the timer would take the
# model's clock tree delay off every arc of the model, as if the clock edge already stood at the
# block's registers.
if {[catch {source $::env(VIEWS_SDC)} message]} {
  fail "$label: the constraints do not read: $message"
}
set_propagated_clock [all_clocks]

# Worst setup and hold slack of every port
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc port_slack {port direction check} {
  set end [expr {$direction eq "input" ? "-from" : "-to"}]
  set path_end [lindex [find_timing_paths $end $port -path_delay $check -sort_by_slack] 0]
  if {$path_end eq ""} {
    return INF
  }
  format %.2f [sta::time_sta_ui [$path_end slack]]
}

set rows {}
foreach port [netlist_ports $views/giu.v] {
  lassign $port name direction
  set group [lindex [split $name _] 0]
  if {$name in $clock_ports || $group ni $groups} {
    continue
  }
  set port [get_ports $name]
  lappend rows [list $name $direction $group [port_slack $port $direction max] [port_slack $port $direction min]]
}
if {![llength $rows]} {
  fail "$label: no port of the groups $groups"
}
set out [open $work/${side}_ports_$corner.tsv w]
puts $out "port\tdirection\tgroup\tsetup_ps\thold_ps"
foreach row $rows {
  puts $out [join $row \t]
}
close $out

# Worst path of each group
proc group_worst {rows group column} {
  set worst ""
  foreach row $rows {
    set slack [lindex $row $column]
    if {[lindex $row 2] eq $group && $slack ne "INF" && ($worst eq "" || $slack < [lindex $worst $column])} {
      set worst $row
    }
  }
  return $worst
}

foreach group $groups {
  foreach {check column} {max 3 min 4} {
    set worst [group_worst $rows $group $column]
    if {$worst eq ""} {
      fail "$label: no timed port in ${group}_* for $check"
    }
    set end [expr {[lindex $worst 1] eq "input" ? "-from" : "-to"}]
    puts "$label: worst $check of ${group}_* at [lindex $worst 0]"
    report_checks $end [get_ports [lindex $worst 0]] -path_delay $check -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 2
  }
}

if {$side eq "netlist"} {
  puts "HANDOFF PASS $label: [llength $rows] ports"
  exit 0
}

# Model against netlist, port by port and by group
set table $work/netlist_ports_$corner.tsv
if {![file exists $table]} {
  fail "$label: no port table of the netlist at $corner"
}
set file [open $table]
gets $file
set flat {}
while {[gets $file line] >= 0} {
  lassign [split $line \t] name direction group setup hold
  dict set flat $name [list $name $direction $group $setup $hold]
}
close $file
if {[dict size $flat] != [llength $rows]} {
  fail "$label: [dict size $flat] ports in the netlist table and [llength $rows] in the model"
}
foreach row $rows {
  set name [lindex $row 0]
  if {![dict exists $flat $name]} {
    fail "$label: port $name is not in the netlist table"
  }
  foreach column {3 4} {
    set timed_model [expr {[lindex $row $column] ne "INF"}]
    set timed_flat [expr {[lindex [dict get $flat $name] $column] ne "INF"}]
    if {$timed_model != $timed_flat} {
      fail "$label: port $name is timed on one side only"
    }
  }
}

set flat_rows [dict values $flat]
puts [format "correlation %-6s %-7s %12s %12s %10s %12s %12s %10s" corner ports \
  "model setup" "flat setup" difference "model hold" "flat hold" difference]
foreach group $groups {
  set cells {}
  foreach column {3 4} {
    set model_slack [lindex [group_worst $rows $group $column] $column]
    set flat_slack [lindex [group_worst $flat_rows $group $column] $column]
    lappend cells [format %.1f $model_slack] [format %.1f $flat_slack] [format %+.1f [expr {$model_slack - $flat_slack}]]
  }
  puts [format "correlation %-6s %-7s %12s %12s %10s %12s %12s %10s" $corner ${group}_* {*}$cells]
}

# Largest difference port by port
foreach group $groups {
  foreach {check column} {setup 3 hold 4} {
    set largest ""
    foreach row $rows {
      set model_slack [lindex $row $column]
      if {[lindex $row 2] ne $group || $model_slack eq "INF"} {
        continue
      }
      set difference [expr {$model_slack - [lindex [dict get $flat [lindex $row 0]] $column]}]
      if {$largest eq "" || abs($difference) > abs([lindex $largest 1])} {
        set largest [list [lindex $row 0] $difference]
      }
    }
    puts [format "correlate %s %s_* %s: largest difference port by port %+.1f ps at %s" \
      $corner $group $check [lindex $largest 1] [lindex $largest 0]]
  }
}
puts "HANDOFF PASS $label"
