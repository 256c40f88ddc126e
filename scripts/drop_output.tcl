#!/usr/bin/env tclsh
# Turns an output port of a netlist's top module into a plain wire
# Usage: drop_output.tcl NETLIST PORT RESULT

lassign $argv source port result
if {[llength $argv] != 3} {
  puts stderr "usage: drop_output.tcl NETLIST PORT RESULT"
  exit 2
}

set input [open $source]
set text [read $input]
close $input

# Port list of the module header
set header_pattern [format {(module\s+\S+\s*\()([^;]*?)(\)\s*;)}]
if {![regexp -indices $header_pattern $text -> open_range list_range close_range]} {
  puts stderr "drop_output: no module header in $source"
  exit 1
}
set ports [string range $text {*}$list_range]
set kept {}
set found 0
foreach name [split $ports ,] {
  if {[string trim $name] eq $port} {
    set found 1
  } else {
    lappend kept [string trim $name]
  }
}
if {!$found} {
  puts stderr "drop_output: $port is not in the port list of $source"
  exit 1
}
set text [string replace $text {*}$list_range "\n    [join $kept ",\n    "]"]

# Declaration
set declaration [format {\moutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;} [string map {[ \\[ ] \\]} $port]]
set count [regsub $declaration $text "wire\\1$port;" text]
if {$count != 1} {
  puts stderr "drop_output: $count declarations of output $port in $source"
  exit 1
}

set output [open $result w]
puts -nonewline $output $text
close $output
