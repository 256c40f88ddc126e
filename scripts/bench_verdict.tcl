# Verdict of bench runs, each from its RUN.status, RUN.seconds and RUN.log in one folder
# Usage: tclsh bench_verdict.tcl ERROR_LINE FOLDER RUN...

if {[llength $argv] < 3} {
  puts stderr "usage: tclsh bench_verdict.tcl ERROR_LINE FOLDER RUN..."
  exit 2
}
set runs [lassign $argv error_line folder]

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# One run
# Returns the detail of a pass, or an error whose message says why the run failed.
proc run_verdict {folder run} {
  global error_line
  set status_path [file join $folder $run.status]
  set log_path [file join $folder $run.log]
  if {![file exists $status_path] || ![file exists $log_path]} {
    return -code error "not run (no $run.status or $run.log)"
  }
  set status [string trim [read_file $status_path]]
  set lines [split [read_file $log_path] \n]

  # A failed bench check still exits with 0, so the verdict line decides
  set verdicts [lsearch -all -inline -regexp $lines {^BENCH (PASS|FAIL)}]
  if {$status eq "124"} {
    return -code error "cut off by the time-out"
  }
  if {$status ne "0"} {
    set first [lindex [lsearch -all -inline -regexp $lines $error_line] 0]
    return -code error "simulator exit status $status, first error: [expr {$first eq "" ? "none reported" : $first}]"
  }
  if {[llength $verdicts] != 1} {
    return -code error "[llength $verdicts] bench verdict lines"
  }
  set verdict [lindex $verdicts 0]
  if {$verdict ne "BENCH PASS"} {
    return -code error $verdict
  }

  set cycles ""
  set figures ""
  foreach line $lines {
    regexp {^\[\d+\] (\d+) cycles, } $line -> cycles
    if {[regexp {^FIGURE (\S+) (\S+)$} $line -> figure value]} {
      append figures ", $figure $value"
    }
  }
  if {$cycles eq ""} {
    return -code error "BENCH PASS without the bench's cycle count"
  }
  return "$cycles cycles$figures"
}

set failed 0
foreach run $runs {
  set seconds_path [file join $folder $run.seconds]
  set seconds [expr {[file exists $seconds_path] ? [string trim [read_file $seconds_path]] : "?"}]
  if {[catch {run_verdict $folder $run} detail]} {
    incr failed
    puts "RUN FAIL $run: $detail ($seconds s)"
  } else {
    puts "RUN PASS $run: $detail ($seconds s)"
  }
}

if {$failed > 0} {
  puts "BENCH RUNS FAIL: $failed of [llength $runs] runs failed in $folder"
  exit 1
}
puts "BENCH RUNS PASS: all [llength $runs] runs in $folder"
