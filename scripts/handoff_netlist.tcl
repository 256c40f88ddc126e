# Read-back of the netlist with one corner's SPEF and one mode's SDC

source [file join [file dirname [info script]] handoff_common.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS_DIR)
set label "netlist $corner $mode"

# The kit's own Liberty warnings, and the clk and pclk pair, which is asynchronous by design
suppress_msg 1212 1010
set copies $::env(CHECK_DIR)/liberty_${corner}_$mode
file mkdir $copies
read_corner_libraries $::env(PLATFORM_DIR) $corner $copies
foreach view [list giu.v giu_$corner.spef giu_$mode.sdc] {
  if {![file exists $views/$view] || [file size $views/$view] == 0} {
    fail "$label: $views/$view is missing or empty"
  }
}
read_verilog $views/giu.v
if {![link_design giu]} {
  fail "$label: giu.v does not link"
}
if {[catch {read_spef $views/giu_$corner.spef} message]} {
  fail "$label: the SPEF does not read: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $views/giu_$mode.sdc} message]} {
  fail "$label: the SDC does not read: $message"
}
puts "$label: [llength [get_cells *]] cells, clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"

# Parasitics
# Only drivers without a load may lack parasitics: the inputs that the logic ignores and unused
# adder outputs.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*Found (\d+) partially unannotated drivers} $line -> count] && $count > 0} {
    fail "$label: $count drivers are partly without parasitics"
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  incr unannotated
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    fail "$label: unannotated driver $name is not in the netlist"
  }
  set loads {}
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    fail "$label: $name drives [llength $loads] loads without parasitics"
  }
  incr unloaded
}
puts "$label: every loaded driver has parasitics ($unannotated without, none of them loaded)"

# Timing
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "$label: worst setup slack %.1f ps, total negative %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui $setup] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui $hold]]
report_checks -path_delay min_max -group_path_count 1 -format end

# Memory cells on a path
proc memory_on {path_end} {
  foreach pin [[$path_end path] pins] {
    if {![$pin is_top_level_port] && [string match fake* [get_property [$pin instance] ref_name]]} {
      return 1
    }
  }
  return 0
}

foreach side {max min} {
  set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  set through [expr {[memory_on $worst] ? "passes a memory" : "passes no memory"}]
  puts [format "$label: worst %s path to %s, %.1f ps, %s" $side [get_full_name [[$worst path] pin]] \
    [sta::time_sta_ui [$worst slack]] $through]
}
# Paths out of and into the memories rest on their typical-only views, so their figures are estimates
set memory_cells [get_cells -filter "ref_name =~ fake*" *]
set memory_outputs [get_pins -of_objects $memory_cells -filter "direction == output"]
set memory_inputs [get_pins -of_objects $memory_cells -filter "direction == input"]
foreach side {max min} {
  foreach {what option pins} [list "out of a memory" -through $memory_outputs "into a memory" -to $memory_inputs] {
    set worst [lindex [find_timing_paths $option $pins -path_delay $side -sort_by_slack] 0]
    if {$worst eq ""} {
      puts "$label: no $side path $what"
      continue
    }
    puts [format "$label: worst %s path %s, to %s, %.1f ps (estimate)" $side $what \
      [get_full_name [[$worst path] pin]] [sta::time_sta_ui [$worst slack]]]
  }
}

with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  fail "$label: unconstrained endpoints"
}
puts "$label: no unconstrained endpoint"

# Ports: the worst slack of each side and whether a memory lies on that path
if {$mode eq "func"} {
  proc port_slack {port direction side} {
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst INF
    set memory 0
    foreach path_end [find_timing_paths $end $port -path_delay $side -unique_paths_to_endpoint] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst ne "INF" && $slack >= $worst} {
        continue
      }
      set worst [format %.2f $slack]
      set memory [memory_on $path_end]
    }
    list $worst $memory
  }

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set out [open $::env(CHECK_DIR)/netlist_ports_$corner.tsv w]
  puts $out "port\tdirection\tsetup_ps\thold_ps\tmemory"
  set timed 0
  set on_memory 0
  foreach port [netlist_ports $views/giu.v] {
    lassign $port name direction
    if {$name in $clock_ports} {
      continue
    }
    lassign [port_slack [get_ports $name] $direction max] setup setup_memory
    lassign [port_slack [get_ports $name] $direction min] hold hold_memory
    set memory [expr {$setup_memory || $hold_memory ? "yes" : "no"}]
    puts $out [join [list $name $direction $setup $hold $memory] \t]
    incr timed [expr {($setup ne "INF") + ($hold ne "INF")}]
    incr on_memory [expr {$memory eq "yes"}]
  }
  close $out
  puts "$label: $timed port checks written, $on_memory ports with a memory on their worst path"
}
puts "HANDOFF PASS $label"
