# After detailed routing: clock trunks that left M5 and M6 are routed again
# The router keeps a trunk to its layer range as far as it can, but now and then takes a jog of a
# few tenths of a micron on a lower layer. Each such trunk loses its wires and is routed again, in
# at most two rounds. Metal on other layers within 0.2 um of one of the net's pins joins a via
# stack to the pin and is left alone.

source $::env(DESIGN_DIR)/clock_trunks.tcl
set block [ord::get_db_block]
set pin_reach [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
set trunk_layers [lmap layer [split $::env(GIU_CLOCK_LAYERS) -] {[[ord::get_db] getTech] findLayer $layer}]
set lowest [[lindex $trunk_layers 0] getRoutingLevel]
set highest [[lindex $trunk_layers 1] getRoutingLevel]

proc strays_off_layers {net lowest highest pin_reach} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set pin_boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set level [[$shape getTechLayer] getRoutingLevel]
    if {$level >= $lowest && $level <= $highest} {
      continue
    }
    set near_pin 0
    foreach box $pin_boxes {
      if {[$shape xMin] >= [$box xMin] - $pin_reach && [$shape xMax] <= [$box xMax] + $pin_reach &&
          [$shape yMin] >= [$box yMin] - $pin_reach && [$shape yMax] <= [$box yMax] + $pin_reach} {
        set near_pin 1
        break
      }
    }
    if {!$near_pin} {
      return 1
    }
  }
  return 0
}

for {set round 1} {$round <= 2} {incr round} {
  set strays {}
  dict for {net kind} [clock_nets] {
    if {$kind eq "trunk" && [strays_off_layers $net $lowest $highest $pin_reach]} {
      lappend strays $net
    }
  }
  utl::info FLW 962 "Round $round: [llength $strays] clock trunks with wire off $::env(GIU_CLOCK_LAYERS)."
  if {![llength $strays]} {
    break
  }
  global_route -start_incremental
  foreach net $strays {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
