# Clock tree figures of one corner in func mode: insertion delay, skew and slew
# Figures are in ps. Each corner runs in a session of its own, with only its own libraries loaded.

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(CLOCK_ODB)

# A broken copy for the failing case
if {[info exists ::env(BREAK_CLOCK)]} {
  source $::env(BREAK_CLOCK)
}

set ::clock_tree_built 1
read_sdc constraints/giu_func.sdc
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(DESIGN_DIR)/wire_rc.tcl
  estimate_parasitics [expr {[info exists ::env(ESTIMATE)] ? "-$::env(ESTIMATE)" : "-placement"}]
}

# The sign-off limit on clock pin slew holds at the typical corner.
set slew_limit [expr {$corner eq "typical" ? 60.0 : ""}]

# Insertion delay and skew at the register and memory clock pins, rising edge, late arrivals
set arrivals {}
foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {![get_property $pin is_register_clock] && ![$master isBlock]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set kind [expr {[$master isBlock] ? "memory" : "register"}]
  dict lappend arrivals $clock [list [get_property $pin arrival_max_rise] $kind [get_full_name $pin]]
}

dict for {clock entries} $arrivals {
  set sorted [lsort -real -index 0 $entries]
  set total 0.0
  foreach entry $sorted {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set mean [expr {$total / [llength $sorted]}]
  lassign [lindex $sorted 0] earliest - earliest_pin
  lassign [lindex $sorted end] latest - latest_pin
  puts [format "%s %s: %d sinks, insertion %.1f to %.1f, mean %.1f, skew %.1f" $corner $clock \
    [llength $sorted] $earliest $latest $mean [expr {$latest - $earliest}]]
  puts "  earliest $earliest_pin"
  puts "  latest $latest_pin"
  set memory_offsets {}
  foreach entry $sorted {
    if {[lindex $entry 1] eq "memory"} {
      lappend memory_offsets [expr {[lindex $entry 0] - $mean}]
    }
  }
  if {[llength $memory_offsets]} {
    set memory_offsets [lsort -real $memory_offsets]
    puts [format "  %d memory clock pins, %.1f to %.1f from the mean" [llength $memory_offsets] \
      [lindex $memory_offsets 0] [lindex $memory_offsets end]]
  }
}

# Slew at every pin of the clock network: buffers, gates, the mux and the clock pins. The limit holds
# at the register and memory clock pins, as in sign-off, and the worst pin inside the tree is told.
source [file join [file dirname [info script]] clock_network.tcl]
set register_pins [register_clock_pins]
set pin_count 0
set worst {sink {0.0 {}} tree {0.0 {}}}
set over_limit 0
foreach net [dict keys [clock_network $register_pins]] {
  foreach iterm [$net getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    set slew [get_property $pin slew_max]
    set kind [expr {[dict exists $register_pins $iterm] ? "sink" : "tree"}]
    incr pin_count
    if {$slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew [get_full_name $pin]]
    }
    if {$kind eq "sink" && $slew_limit ne "" && $slew > $slew_limit} {
      incr over_limit
      puts [format "CLOCK FAIL slew %.1f at %s over %.0f" $slew [get_full_name $pin] $slew_limit]
    }
  }
}
puts [format "%s clock network: %d pins, worst slew %.1f at clock pin %s, %.1f inside the tree at %s" $corner \
  $pin_count {*}[dict get $worst sink] {*}[dict get $worst tree]]

if {$over_limit} {
  puts "CLOCK FAIL: $over_limit pins over the slew limit at $corner"
  exit 1
}
