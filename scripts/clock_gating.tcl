# Clock edges that the clock gates stop at the register clock pins under the workload, by unit

proc fail {message} {
  puts "CLOCK GATING FAIL: $message"
  exit 1
}

foreach variable {ROUTED_DEF ACTIVITY CLOCK_PIN_POWER PLATFORM_DIR OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach variable {ROUTED_DEF ACTIVITY CLOCK_PIN_POWER} {
  set input $::env($variable)
  if {![file readable $input] || [file size $input] == 0} {
    fail "$input is missing or empty"
  }
}

# Layout, libraries and clocks
source [file join [file dirname [info script]] typical_layout.tcl]

# Workload activity
# The activity file sets the pins' activity with a command that only the open timer has, so this
# script runs there and not in the place-and-route tool.
namespace eval ::so {}
source $::env(ACTIVITY)

proc activity_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}

proc transitions {name} {
  if {![info exists ::so::activity($name)]} {
    return ""
  }
  set density [lindex $::so::activity($name) 0]
  if {![string is double -strict $density] || $density < 0} {
    fail "$name has the activity '$::so::activity($name)' in $::env(ACTIVITY)"
  }
  return $density
}

# Free-running clocks at their ports
set clock_names {clk pclk}
foreach clock $clock_names {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "the constraints define no clock $clock"
  }
  set port_transitions [transitions $clock]
  if {$port_transitions eq "" || $port_transitions <= 0} {
    fail "clock port $clock has no activity in $::env(ACTIVITY)"
  }
  dict set free_running $clock $port_transitions
}

# Register clock pin power from the power session
set clock_power [dict create]
set file [open $::env(CLOCK_PIN_POWER)]
if {[gets $file] ne "instance\tcell\tinternal_w\tclock_internal_w"} {
  fail "$::env(CLOCK_PIN_POWER) does not begin with the header instance, cell, internal_w, clock_internal_w"
}
set line_number 1
while {[gets $file line] >= 0} {
  incr line_number
  set fields [split $line \t]
  lassign $fields name cell internal clock_internal
  if {[llength $fields] != 4 || ![string is double -strict $clock_internal]} {
    fail "line $line_number of $::env(CLOCK_PIN_POWER) cannot be read"
  }
  dict set clock_power [string map {\\ {}} $name] $clock_internal
}
close $file

# Units
# A unit is a top-level instance, and inside u_core an instance of the core. A generate scope joins the
# instance inside it (u_core.gen_lane[0].u_lane), and deeper levels count with their unit. Registers
# of giu itself or of u_core outside its units stand under those names.
proc unit_name {register} {
  set levels [lrange [split $register .] 0 end-1]
  if {![llength $levels]} {
    return giu
  }
  if {[lindex $levels 0] ne "u_core" || [llength $levels] == 1} {
    return [lindex $levels 0]
  }
  set unit [lrange $levels 0 1]
  if {[string match gen_* [lindex $levels 1]] && [llength $levels] > 2} {
    lappend unit [lindex $levels 2]
  }
  join $unit .
}

# Clock gate behind each clock net
# A net is gated when the walk back through buffers and inverters ends at a clock gate output. The walk
# stops without a gate at a port, the clock mux or any other driver.
set gated_nets [dict create]
proc gated {net} {
  set name [get_full_name $net]
  if {[dict exists $::gated_nets $name]} {
    return [dict get $::gated_nets $name]
  }
  set result 0
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] == 1} {
    set cell [get_cells -of_objects $drivers]
    if {[get_property $cell is_clock_gate]} {
      set result 1
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set input [get_pins -of_objects $cell -filter "direction==input"]
      if {[llength $input] != 1} {
        fail "[get_full_name $cell] on the clock network has [llength $input] inputs"
      }
      set result [gated [get_nets -of_objects $input]]
    }
  } elseif {[llength $drivers] > 1} {
    fail "clock net $name has [llength $drivers] drivers"
  }
  dict set ::gated_nets $name $result
  return $result
}

# Registers: every cell with a register clock pin, the memories aside
set units [dict create]
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
  set instance [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    continue
  }
  set register [string map {\\ {}} [get_full_name $instance]]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni $clock_names} {
    fail "clock pin of $register has the clocks {$clocks}, not exactly one of $clock_names"
  }
  set clock [lindex $clocks 0]

  set name [activity_name $pin]
  set pin_transitions [transitions $name]
  if {$pin_transitions eq ""} {
    fail "register clock pin $name has no activity in $::env(ACTIVITY)"
  }

  # A clock pin never toggles more often than its clock port. The activity file rounds to six
  # digits, hence the margin.
  set free [dict get $free_running $clock]
  if {$pin_transitions > $free * 1.0001} {
    fail [format "register clock pin %s toggles %.6g times a second, more than its clock %s (%.6g)" \
      $name $pin_transitions $clock $free]
  }

  if {![dict exists $clock_power $register]} {
    fail "register $register has no row in $::env(CLOCK_PIN_POWER)"
  }
  set power [dict get $clock_power $register]
  dict unset clock_power $register

  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    fail "clock pin of $register is not connected"
  }
  set behind_gate [gated $net]

  # A register that no gate feeds sees every edge of its clock. Fewer would mean a gate that the walk
  # missed, or activity that belongs to another layout.
  if {!$behind_gate && $pin_transitions < $free * 0.9999} {
    fail [format "register clock pin %s sits behind no clock gate but toggles %.6g times a second, less than\
      its clock %s (%.6g)" $name $pin_transitions $clock $free]
  }

  set unit [unit_name $register]
  if {![dict exists $units $clock $unit]} {
    dict set units $clock $unit [dict create registers 0 gated 0 transitions 0.0 gated_transitions 0.0 power 0.0]
  }
  set figures [dict get $units $clock $unit]
  dict incr figures registers
  dict incr figures gated $behind_gate
  dict set figures transitions [expr {[dict get $figures transitions] + $pin_transitions}]
  if {$behind_gate} {
    dict set figures gated_transitions [expr {[dict get $figures gated_transitions] + $pin_transitions}]
  }
  dict set figures power [expr {[dict get $figures power] + $power}]
  dict set units $clock $unit $figures
}
if {[dict size $clock_power]} {
  fail "[dict size $clock_power] rows of $::env(CLOCK_PIN_POWER) name no register of the layout,\
    first [lindex [dict keys $clock_power] 0]"
}

# Tables
proc row {clock label figures free} {
  dict with figures {
    set edges [expr {$transitions / ($registers * $free)}]
    set gated_stopped [expr {$gated ? [format %.2f [expr {(1 - $gated_transitions / ($gated * $free)) * 100}]] : ""}]
    set fields [list $registers $gated [format %.2f [expr {100.0 * $gated / $registers}]] \
      [format %.2f [expr {$edges * 100}]] [format %.2f [expr {(1 - $edges) * 100}]] \
      $gated_stopped [format %.4f [expr {$power * 1e3}]]]
  }
  puts [format "%-28s %9s %7s %8s %8s %10s %16s %13s" $label {*}$fields]
  lappend ::csv_rows [join [concat [list $clock "\"$label\""] $fields] ,]
}

set csv_rows {}
set register_count 0
set block_power 0.0
puts "Clock gating of $::env(ROUTED_DEF) under the workload activity of $::env(ACTIVITY)"
puts "edges_%: clock pin edges as a share of the registers' count times the clock port's edges"
puts "stopped_%: 100 less edges_%, the share that the clock gates stop; gated_stopped_%: the same for the gated"
puts "registers alone; gated_%: the registers behind a clock gate as a share of the unit's"
foreach clock $clock_names {
  set free [dict get $free_running $clock]
  if {![dict exists $units $clock]} {
    fail "no register is clocked by $clock"
  }
  puts ""
  puts [format "%s: %.6g transitions a second at the port" $clock $free]
  puts [format "%-28s %9s %7s %8s %8s %10s %16s %13s" unit registers gated gated_% edges_% stopped_% \
    gated_stopped_% clock_pin_mW]
  set total [dict create registers 0 gated 0 transitions 0.0 gated_transitions 0.0 power 0.0]
  foreach unit [lsort -dictionary [dict keys [dict get $units $clock]]] {
    set figures [dict get $units $clock $unit]
    row $clock $unit $figures $free
    dict for {key value} $figures {
      dict set total $key [expr {[dict get $total $key] + $value}]
    }
  }
  row $clock "all registers on $clock" $total $free
  incr register_count [dict get $total registers]
  set block_power [expr {$block_power + [dict get $total power]}]
}

set output [open $::env(OUT).part w]
puts $output "clock,unit,registers,gated_registers,gated_pct,edges_pct,stopped_pct,gated_stopped_pct,clock_pin_mw"
puts $output [join $csv_rows \n]
close $output
file rename -force $::env(OUT).part $::env(OUT)
puts ""
puts [format "CLOCK GATING PASS: %d registers on %s, %d clock nets walked, register clock pins %.4f mW" \
  $register_count [join $clock_names " and "] [dict size $gated_nets] [expr {$block_power * 1e3}]]
