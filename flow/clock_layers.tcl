# Clock trunks on M5 and M6
# The router holds a clock net that reaches no register clock pin to the clock layer range, and leaves
# the leaf nets on the signal layers. We find the trunk nets ourselves, by a walk from the clock
# ports through every buffer, inverter, clock gate and mux, mark each as a clock net so that the
# router sees it as one whatever the timer's case analysis, and list them.

set block [ord::get_db_block]
set_routing_layers -clock $::env(GIU_CLOCK_LAYERS)

# Register clock pins: those of flops, and every clock pin of a memory
set register_pins {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
  dict set register_pins [sta::sta_to_db_pin $pin] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [get_property [sta::db_to_sta_pin $iterm] is_clock]} {
        dict set register_pins $iterm 1
      }
    }
  }
}

set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    if {$net ne "NULL"} {
      lappend pending $net
    }
  }
}

set trunks {}
set leaves 0
set visited {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[dict exists $register_pins $iterm]} {
      set drives_register 1
      continue
    }
    # The walk goes on through buffers, inverters, clock gates and the mux, never through a
    # register or a memory.
    set inst [$iterm getInst]
    set cell [sta::db_to_sta_inst $inst]
    if {[get_property $cell is_macro] || ([get_property $cell is_sequential] && ![get_property $cell is_clock_gate])} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  if {$drives_register} {
    incr leaves
  } else {
    lappend trunks $net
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
