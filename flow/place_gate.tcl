# Gate at the end of placement: constraints that match nothing, unconstrained endpoints, illegal
# macros and unconnected supplies each stop the flow

set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(RESULTS_DIR)/3_place.odb

set failures 0
proc fail {message} {
  global failures
  puts "PLACE GATE FAIL: $message"
  incr failures
}

# Constraints that match nothing
# Every query in the flow's constraints must find something. The helpers that measure the clock
# tree may ask for empty sets, so their own queries are let through.
namespace eval ::gate {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::gate::$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::gate::COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args && [uplevel 1 {namespace current}] ne "::clock_arrival"} {
      fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(GIU_FLOW_SDC)

# Unconstrained endpoints, unclocked registers, loops and missing port delays
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
  fail "check_setup is not clean:\n$setup_report"
}

# Macros
# Each one is fixed, inside the core of the L, on the manufacturing grid, and overlaps no other.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
source $::env(DESIGN_DIR)/geometry.tcl
lassign [notch_corner] notch_x notch_y
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    fail "macro $name reaches into the notch"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies
# Every supply pin of every instance is on VDD or VSS, and both nets pass the grid check.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}

# The kit gives M8 and M9 no resistance, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || !$result} {
    fail "supply net $net does not pass check_power_grid"
  }
}

if {$failures} {
  puts "PLACE GATE FAIL: $failures problems"
  exit 1
}
puts "Place gate passed: constraints, endpoints, [llength $macros] macros and supplies."
