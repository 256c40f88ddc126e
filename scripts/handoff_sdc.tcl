# Hand-off SDC of one mode, with every value resolved, written from the project's mode constraints

source [file join [file dirname [info script]] handoff_common.tcl]

set mode $::env(MODE)
set corners $::env(CORNERS)
set platform $::env(PLATFORM_DIR)
set label "sdc $mode"

# All corners in one session, so that each port budget gets the register nearest the mean clock
# arrival at every corner at once. Sign-off times one corner a session and so picks one register a
# corner, which a single file cannot carry.
suppress_msg 1212 1010
define_corners {*}$corners
foreach corner $corners {
  set copies $::env(WORK_DIR)/liberty_${mode}_$corner
  file mkdir $copies
  read_corner_libraries $platform $corner $copies 1
}

# The LEF marks the memories as blocks, which the budget helper leaves out of the mean, as sign-off does.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $::env(NETLIST)
link_design giu
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}

set ::clock_tree_built 1
source $::env(MODE_SDC)

# Written in the libraries' units, ps and fF, which the set_units line states
set_cmd_units -time ps -capacitance fF
set written $::env(WORK_DIR)/giu_$mode.sdc
write_sdc -no_timestamp -digits 6 $written
set file [open $written]
set body [read $file]
close $file

set number 0
set delays 0
set pins {}
foreach line [split $body \n] {
  incr number
  if {[regexp {^\s*(source|proc|if|for|foreach|while|set|eval|uplevel|package)\s} $line]} {
    fail "$label: line $number of the written file is Tcl, not a constraint: $line"
  }
  if {![regexp {^set_(input|output)_delay\s} $line]} {
    continue
  }
  incr delays
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    fail "$label: line $number has a port budget without its clock and reference pin: $line"
  }
  dict set pins $clock $pin 1
}
if {!$delays} {
  fail "$label: the written file has no port budget"
}

# Each reference pin's distance from the mean clock arrival at each corner
set references {}
dict for {clock found} $pins {
  if {[dict size $found] != 1} {
    fail "$label: $clock budgets count from [dict size $found] pins"
  }
  set pin [lindex [dict keys $found] 0]
  set offsets {}
  foreach corner $corners {
    # The helper leaves with_output_to_variable returning nothing, so the report is caught directly.
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 6 [get_pins $pin]
    set text [sta::redirect_string_end]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      fail "$label: no arrival of $clock at $pin at $corner in: $text"
    }
    set offset [expr {($early + $late) / 2 - [mean_clock_arrival $clock $corner]}]
    lappend offsets [format "%s %+.2f" $corner $offset]
  }
  puts "$label: $clock budgets count from $pin, [join $offsets {, }] ps from the mean"
  lappend references "$clock $pin ([join $offsets {, }] ps)"
}

set out [open $::env(VIEWS_DIR)/giu_$mode.sdc w]
puts $out "# giu, $mode mode, written by write_sdc from [file tail $::env(MODE_SDC)] on the final netlist"
puts $out "# with the [join $corners {, }] parasitics. Times are in ps and capacitances in fF."
puts $out "# Port budgets count from the clock pin of the register nearest the mean clock arrival at"
puts $out "# every corner, given with its distance from each corner's mean:"
foreach reference $references {
  puts $out "#   $reference"
}
puts $out "set_units -time ps -capacitance fF"
puts -nonewline $out $body
close $out
puts "$label: $delays port budgets with their reference pins, [expr {$number - 1}] lines written"
puts "HANDOFF PASS $label"
