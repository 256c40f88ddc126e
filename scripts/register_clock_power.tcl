# Internal power of the register clock pins at the typical corner, under the workload's activity

proc fail {message} {
  puts "CLOCK PIN POWER FAIL: $message"
  exit 1
}

foreach input [list $::env(ROUTED_DEF) $::env(SPEF) $::env(ACTIVITY)] {
  if {![file readable $input] || [file size $input] == 0} {
    fail "$input is missing or empty"
  }
}
set output_file $::env(OUT)

# Layout, libraries and parasitics
source [file join [file dirname [info script]] typical_layout.tcl]
read_spef $::env(SPEF)

# Workload activity of every pin
# The activity file keeps density and duty by pin name in the namespace so and sets them itself.
namespace eval ::so {}
source $::env(ACTIVITY)

proc activity_name {pin} {
  string map {\\ {} / .} [get_full_name $pin]
}

proc instance_internal {instance} {
  set internal [lindex [sta::instance_power $instance [sta::cmd_scene]] 0]
  if {[catch {expr {$internal >= 0}} valid] || !$valid} {
    fail "[get_full_name $instance] has internal power $internal"
  }
  return $internal
}

# Registers: every cell with a register clock pin, the memories aside
set registers {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
  set instance [get_cells -of_objects $pin]
  if {![[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    lappend registers $instance
  }
}
set registers [lsort -unique $registers]
if {![llength $registers]} {
  fail "no registers in $::env(ROUTED_DEF)"
}

# Internal power with the workload's activity on every pin
set full_power [dict create]
foreach register $registers {
  dict set full_power $register [instance_internal $register]
}

# Data pins held still
# Each data pin keeps its duty, so the clock pin's state-dependent tables are weighted as in the
# workload, and only its toggle count goes to zero. The output then never switches, and what is left
# is the energy that each clock edge costs the register.
set held 0
foreach register $registers {
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set name [activity_name $pin]
    if {![info exists ::so::activity($name)]} {
      fail "pin $name has no activity in $::env(ACTIVITY)"
    }
    lassign $::so::activity($name) density duty
    sta::set_power_pin_activity $pin 0 $duty
    incr held
  }
}

# Clock pin share
set part [open $output_file.part w]
puts $part "instance\tcell\tinternal_w\tclock_internal_w"
set total_full 0.0
set total_clock 0.0
foreach register $registers {
  set clock_internal [instance_internal $register]
  set internal [dict get $full_power $register]
  puts $part "[get_full_name $register]\t[get_property $register ref_name]\t$internal\t$clock_internal"
  set total_full [expr {$total_full + $internal}]
  set total_clock [expr {$total_clock + $clock_internal}]
}
close $part
file rename -force $output_file.part $output_file

puts [format "CLOCK PIN POWER PASS: %d registers, %d data pins held, internal %.4f mW, %.4f mW of it at the clock pins" \
  [llength $registers] $held [expr {$total_full * 1e3}] [expr {$total_clock * 1e3}]]
