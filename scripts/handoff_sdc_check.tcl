# Read-back of one mode's hand-off SDC at one corner, without the budget helper, against sign-off

source [file join [file dirname [info script]] handoff_common.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS_DIR)
set signoff $::env(SIGNOFF_DIR)
set label "sdc $corner $mode"

foreach view [list giu.v giu_$corner.spef giu_$mode.sdc] {
  if {![file exists $views/$view] || [file size $views/$view] == 0} {
    fail "$label: $views/$view is missing or empty"
  }
}

# The file must stand alone: constraints only, in the units that it states
set file [open $views/giu_$mode.sdc]
set number 0
set units {}
set reference {}
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^\s*(source|include|read_sdc)\s+(.*)$} $line -> command target]} {
    fail "$label: line $number reads another file ($command $target)"
  }
  if {[regexp {^\s*(proc|if|for|foreach|while|set|eval|uplevel|package)\s} $line]} {
    fail "$label: line $number is Tcl, not a constraint: $line"
  }
  regexp {^set_units\s+(.*)$} $line -> units
  if {[regexp {^set_(?:input|output)_delay\s.*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set reference $clock $pin
  }
}
close $file
if {$units ne "-time ps -capacitance fF"} {
  fail "$label: the file states no set_units -time ps -capacitance fF"
}

# Sign-off figures of this mode and corner
package require json
set file [open $signoff/report.json]
set figures [dict get [json::json2dict [read $file]] figures]
close $file
foreach side {setup hold} {
  set key ${side}_slack_${mode}_${corner}_ns
  if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
    fail "$label: sign-off report has no figure $key"
  }
  set signoff_slack($side) [expr {[dict get $figures $key] * 1000.0}]
}

# Sign-off's timed endpoints, from its slack table
set table $signoff/timing/$mode/$corner/sta.tsv
if {![file exists $table]} {
  fail "$label: $table is missing"
}
set file [open $table]
set ended 0
set signoff_ends(max) {}
set signoff_ends(min) {}
set signoff_reference {}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    slack {
      if {[llength $fields] < 6 || [lindex $fields 1] ni {max min}} {
        fail "$label: unparsed slack line in $table: $line"
      }
      dict set signoff_ends([lindex $fields 1]) [lindex $fields 5] 1
    }
    reference {
      dict set signoff_reference [lindex $fields 1] [lindex $fields 2]
    }
    end {
      set ended 1
    }
  }
}
close $file
if {!$ended || ![dict size $signoff_ends(max)] || ![dict size $signoff_ends(min)]} {
  fail "$label: $table is cut short or has no endpoints"
}

# Netlist, parasitics and the SDC alone
suppress_msg 1212 1010
set copies $::env(CHECK_DIR)/liberty_sdc_${corner}_$mode
file mkdir $copies
read_corner_libraries $::env(PLATFORM_DIR) $corner $copies
read_verilog $views/giu.v
if {![link_design giu]} {
  fail "$label: giu.v does not link"
}
if {[catch {read_spef $views/giu_$corner.spef} message]} {
  fail "$label: the SPEF does not read: $message"
}
if {[catch {read_sdc $views/giu_$mode.sdc} message]} {
  fail "$label: the SDC does not read: $message"
}
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  fail "$label: the budget helper was loaded"
}
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
  fail "$label: the session's units are not ps and fF"
}
puts "$label: [llength [get_cells *]] cells, clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"

# Worst slacks and timed endpoints, each endpoint once however many path groups it is in
set slack(setup) [sta::time_sta_ui [sta::worst_slack_cmd max]]
set slack(hold) [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach side {max min} {
  set ends($side) {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    dict set ends($side) [get_full_name [$path_end pin]] 1
  }
}

# Sign-off counts the budgets of each corner from that corner's own register nearest the mean, and
# this file from one register for all corners. A slack may differ by as much as the two registers'
# early or late clock arrivals differ, on top of the 1 ps allowed.
proc clock_arrivals {clock pin} {
  sta::redirect_string_begin
  report_arrival -digits 6 [get_pins $pin]
  set text [sta::redirect_string_end]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail "$::label: no arrival of $clock at $pin"
  }
  list $early $late
}

set allowance 0.0
dict for {clock pin} $reference {
  if {![dict exists $signoff_reference $clock]} {
    fail "$label: sign-off names no reference pin of $clock"
  }
  set signoff_pin [dict get $signoff_reference $clock]
  lassign [clock_arrivals $clock $pin] early late
  lassign [clock_arrivals $clock $signoff_pin] signoff_early signoff_late
  set apart [expr {max(abs($early - $signoff_early), abs($late - $signoff_late))}]
  set allowance [expr {max($allowance, $apart)}]
  puts [format "$label: %s budgets count from %s, sign-off's from %s, %.2f ps apart (early %+.2f, late %+.2f)" \
    $clock $pin $signoff_pin $apart [expr {$early - $signoff_early}] [expr {$late - $signoff_late}]]
}

set failed 0
foreach side {setup hold} {
  set difference [expr {$slack($side) - $signoff_slack($side)}]
  puts [format "$label: worst %s slack %.2f ps, sign-off %.2f ps, difference %+.2f ps" \
    $side $slack($side) $signoff_slack($side) $difference]
  if {abs($difference) > 1.0 + $allowance} {
    puts [format "$label: worst %s slack differs from sign-off by more than 1 ps and the %.2f ps between the reference pins" \
      $side $allowance]
    set failed 1
  } elseif {abs($difference) > 1.0} {
    puts [format "$label: worst %s slack differs from sign-off by more than 1 ps, within the %.2f ps between the reference pins" \
      $side $allowance]
  }
}
foreach {side word} {max setup min hold} {
  set lost [lmap pin [dict keys $signoff_ends($side)] { if {[dict exists $ends($side) $pin]} continue; set pin }]
  set added [lmap pin [dict keys $ends($side)] { if {[dict exists $signoff_ends($side) $pin]} continue; set pin }]
  puts "$label: $word endpoints [dict size $ends($side)], sign-off [dict size $signoff_ends($side)],\
    [llength $lost] lost, [llength $added] added"
  foreach pin [lrange $lost 0 9] {
    puts "$label: $word endpoint lost: $pin"
  }
  foreach pin [lrange $added 0 9] {
    puts "$label: $word endpoint added: $pin"
  }
  if {[llength $lost] || [llength $added]} {
    set failed 1
  }
}
if {$failed} {
  fail "$label: timing differs from sign-off"
}
puts "HANDOFF PASS $label"
