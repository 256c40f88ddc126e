# Clock trunks on M5 and M6
# The router holds a clock net that reaches no register clock pin to the clock layer range, and leaves
# the leaf nets on the signal layers. We find the trunk nets ourselves, mark each as a clock net so
# that the router sees it as one whatever the timer's case analysis, and list them.

set_routing_layers -clock $::env(GIU_CLOCK_LAYERS)

source $::env(DESIGN_DIR)/clock_trunks.tcl
set trunks {}
set leaves 0
dict for {net kind} [clock_nets] {
  if {$kind eq "trunk"} {
    lappend trunks $net
  } else {
    incr leaves
  }
}

# The router counts a clock gate's clock pin as a register's, so the nets that drive only clock gates
# would stay on the signal layers. Where the router takes a layer range for each net (the command in
# NET_LAYERS_COMMAND, from the tools' make include), every trunk gets the clock range by name as well.
if {[info exists ::env(NET_LAYERS_COMMAND)] && $::env(NET_LAYERS_COMMAND) ne ""} {
  {*}$::env(NET_LAYERS_COMMAND) $::env(GIU_CLOCK_LAYERS) [lmap net $trunks {$net getName}]
}

set report [open $::env(REPORTS_DIR)/clock_trunks.rpt w]
foreach net $trunks {
  $net setSigType CLOCK
  set driver [$net getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
  puts $report "[$net getName] $driver_name [expr {[$net getITermCount] - ($driver eq "NULL" ? 0 : 1)}]"
}
close $report
utl::info FLW 960 "Clock trunks held to $::env(GIU_CLOCK_LAYERS): [llength $trunks] nets; leaf nets on the signal layers: $leaves."
