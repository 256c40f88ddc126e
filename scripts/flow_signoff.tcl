# Slack of a routed layout as one timer session sees it, in ps
# Runs in the flow's timer or in openroad, whichever can read LAYOUT.

set platform $::env(PLATFORM_DIR)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set test_modes [expr {[info exists ::env(TEST_MODES)] && $::env(TEST_MODES)}]
set spef_first [expr {[info exists ::env(SPEF_FIRST)] && $::env(SPEF_FIRST)}]
set side [expr {[info exists ::env(SIDE)] ? $::env(SIDE) : "max"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# With TEST_MODES the functional constraints come first and bring the test modes along, so MODE only
# picks the scene to report. Otherwise MODE names the one set of constraints.
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc $::env(SDC)
} elseif {$test_modes} {
  set sdc constraints/giu_func.sdc
} else {
  set sdc constraints/giu_$mode.sdc
}

# Libraries
# SEQ_DIR, where given, holds other copies of the flop libraries (the sign-off command's own, for one).
proc corner_libraries {corner} {
  set tag [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set file [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
      if {$group eq "SEQ" && [info exists ::env(SEQ_DIR)] && $::env(SEQ_DIR) ne ""} {
        set file [file join $::env(SEQ_DIR) [file tail $file]]
      }
      lappend files $file
    }
  }
  lappend files $::platform/lib/NLDM/fakeram_256x128.lib $::platform/lib/NLDM/fakeregfile_128x64.lib
  return $files
}

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    set ::env([string toupper $corner]_LIB_FILES) [corner_libraries $corner]
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }
} else {
  foreach file [corner_libraries $corners] {
    read_liberty $file
  }
}
read_db $::env(LAYOUT)

# Clock arrival {early late} at every rising-edge register of clk, macros left out
proc register_arrivals {} {
  set found {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set found [get_full_name $pin] [list $early $late]
    }
  }
  return $found
}

# Parasitics ahead of the constraints, as the sign-off command reads them
proc read_parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  }
}
if {$spef_first} {
  read_parasitics
}
set spread [expr {[info exists ::env(REFERENCE_SPREAD)] && $::env(REFERENCE_SPREAD)}]

# Constraints
# With TEST_MODES the functional and both test modes get a scene at each corner, as in the ECO stage.
set ::clock_tree_built 1
if {$test_modes} {
  set ::env(CORNERS) $corners
  set ::env(GIU_TEST_MODE_SDCS) [list constraints/giu_shift.sdc constraints/giu_capture.sdc]
  source flow/modes.tcl
  read_modes $sdc
} else {
  read_sdc $sdc
}

# Arrivals as the constraints saw them, for the spread of possible reference pins
if {$spread} {
  set seen [register_arrivals]
}

# The port budgets take the timer's reduced net models from the time that they are read, so the
# parasitics are read again after the constraints, as the sign-off command does.
read_parasitics

# Reference pins and mean arrivals
# SCENE names the scene to report where several are loaded, such as shift_fast. Otherwise REPORT_CORNER
# (the first corner by default) and MODE pick it: the functional scenes carry the corner's name, and a
# test mode's scenes the mode's name before it, as in the ECO stage.
set report_corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : [lindex $corners 0]}]
set first_scene ""
if {[info exists ::env(SCENE)] && $::env(SCENE) ne ""} {
  set first_scene $::env(SCENE)
} elseif {[llength $corners] > 1} {
  set first_scene [expr {$test_modes && $mode ne "func" ? "${mode}_$report_corner" : $report_corner}]
}
write_sdc -no_timestamp -digits 4 $::env(OUTPUT).sdc
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {![catch {expr {$first_scene eq "" ? [mean_clock_arrival $clock] : [mean_clock_arrival $clock $first_scene]}} mean]} {
    puts [format "mean_arrival %s %.2f" $clock $mean]
  }
}

# Worst slack and the ten worst endpoints
set scene_option [expr {$first_scene eq "" ? {} : [list -scenes $first_scene]}]
set worst_option [expr {$first_scene eq "" ? {} : [list -scene $first_scene]}]
puts [format "worst_%s %.2f" $side [worst_slack -$side {*}$worst_option]]
report_checks -path_delay $side {*}$scene_option -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 2 > $::env(OUTPUT).top.rpt
report_checks -path_delay $side {*}$scene_option -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $::env(OUTPUT).top_paths.rpt

# Every endpoint below SLACK_BELOW ps, for matching the views endpoint by endpoint
if {[info exists ::env(SLACK_BELOW)] && $::env(SLACK_BELOW) ne ""} {
  report_checks -path_delay $side {*}$scene_option -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(SLACK_BELOW) -sort_by_slack -format end -digits 3 > $::env(OUTPUT).below.rpt
}

# Slack at the listed endpoints
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  set listing [open $::env(ENDPOINTS)]
  set endpoints [split [string trim [read $listing]] \n]
  close $listing
  file delete $::env(OUTPUT).ends.rpt $::env(OUTPUT).paths.rpt
  foreach endpoint $endpoints {
    report_checks -path_delay $side {*}$scene_option -to [get_pins [string map {\[ \\\[ \] \\\]} $endpoint]] -format end -digits 2 >> $::env(OUTPUT).ends.rpt
  }
  foreach endpoint [lrange $endpoints 0 [expr {[info exists ::env(FULL_PATHS)] ? $::env(FULL_PATHS) - 1 : -1}]] {
    report_checks -path_delay $side {*}$scene_option -to [get_pins [string map {\[ \\\[ \] \\\]} $endpoint]] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 2 >> $::env(OUTPUT).paths.rpt
  }
}

# Clock arrival at the given pins, such as each side's reference pins
if {[info exists ::env(PROBE_PINS)] && $::env(PROBE_PINS) ne ""} {
  set probe_option [expr {$first_scene eq "" ? {} : [list -scene $first_scene]}]
  foreach pin [split [string trim [read [open $::env(PROBE_PINS)]]] \n] {
    puts "arrival $pin"
    report_arrival {*}$probe_option -digits 2 [get_pins [string map {\[ \\\[ \] \\\]} $pin]]
  }
}

# Spread of reference pins
# A pin whose mean of early and late arrival lies within 1 ps of the registers' mean, as the constraints saw
# it, can be chosen. Its late and early arrival with the final parasitics set the port paths' launch.
if {$spread} {
  set final [register_arrivals]
  foreach {label arrivals} [list seen $seen final $final] {
    set total 0.0
    dict for {pin times} $arrivals {
      set total [expr {$total + [tcl::mathop::+ {*}$times] / 2.0}]
    }
    set register_mean($label) [expr {$total / [dict size $arrivals]}]
  }
  set late {}
  set early {}
  dict for {pin times} $seen {
    if {abs([tcl::mathop::+ {*}$times] / 2.0 - $register_mean(seen)) <= 1.0 && [dict exists $final $pin]} {
      lassign [dict get $final $pin] pin_early pin_late
      lappend late [expr {$pin_late - $register_mean(final)}]
      lappend early [expr {$pin_early - $register_mean(final)}]
    }
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  puts [format "spread registers %d, seen mean %.2f, final mean %.2f, candidates %d" \
    [dict size $final] $register_mean(seen) $register_mean(final) [llength $late]]
  puts [format "spread late minus mean %.2f to %.2f, early minus mean %.2f to %.2f" \
    [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end]]
}
