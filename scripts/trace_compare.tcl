# Port traces of two RTL versions, run by run
# Usage: tclsh trace_compare.tcl [-ports] [-qualified [-new-register ADDRESS]] REFERENCE_FOLDER OTHER_FOLDER
# RUN..., each folder holding design/ and RUN.trace, RUN.log and RUN.status of every run

# With -ports the port values alone are compared, over the cycles that both runs reached. The
# simulator's status and the bench verdict are not required then, so a run that failed or was cut off
# by a time-out still shows whether its ports had already departed from the reference.
# With -qualified a data output is compared only where its qualifier is high on either side, since the
# interface gives it no meaning elsewhere (pc_rsp_data and pc_rsp_exp under pc_rsp_valid, apb_prdata
# under apb_pready).
# With -new-register, the other version maps a register at ADDRESS that the reference refused. Its answer
# in apb_prdata and apb_pslverr is left out from the rising edge of pclk after the setup phase of an
# access to ADDRESS, where the block loads it, until the next access loads its own answer or an APB reset
# clears it. Both runs must drive the same APB inputs.
set ports_only 0
set qualified 0
set new_register ""
while {[string match -* [lindex $argv 0]]} {
  switch -- [lindex $argv 0] {
    -ports {
      set ports_only 1
    }
    -qualified {
      set qualified 1
    }
    -new-register {
      set new_register [lindex $argv 1]
      if {![regexp {^(0x)?([0-9a-fA-F]{1,3})$} $new_register -> prefix digits]} {
        puts stderr "-new-register needs a 12-bit address in hex, not '$new_register'"
        exit 2
      }
      set new_register 0x$digits
      set argv [lrange $argv 1 end]
    }
    default {
      puts stderr "unknown option [lindex $argv 0]"
      exit 2
    }
  }
  set argv [lrange $argv 1 end]
}
set qualifiers {pc_rsp_data pc_rsp_valid pc_rsp_exp pc_rsp_valid apb_prdata apb_pready}
set register_answer {apb_prdata apb_pslverr}
if {[llength $argv] < 3} {
  puts stderr "usage: tclsh trace_compare.tcl \[-ports\] \[-qualified \[-new-register ADDRESS\]\]\
               REFERENCE_FOLDER OTHER_FOLDER RUN..."
  exit 2
}
if {$new_register ne "" && (!$qualified || $ports_only)} {
  puts stderr "-new-register goes with -qualified and without -ports"
  exit 2
}
set folders [lrange $argv 0 1]
set runs [lrange $argv 2 end]

proc label {folder} {
  return [file tail [file normalize $folder]]
}

# Output ports of the top module, from its ANSI port list
proc rtl_outputs {folder top} {
  foreach path [lsort [glob -nocomplain -directory [file join $folder design rtl] *.v]] {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -indices "(?w)^\\s*module\\s+$top\\M" $text module] ||
        ![regexp -indices -start [lindex $module 1] {(?w)^\s*\);} $text close]} {
      continue
    }
    set header [string range $text [lindex $module 1]+1 [lindex $close 0]-1]
    regsub -all {//[^\n]*} $header {} header
    set outputs {}
    set direction ""
    foreach item [split $header ,] {
      regexp {\m(input|output|inout)\M(.*)$} $item -> direction item
      regsub -all {\m(wire|reg|logic|signed)\M} $item {} item
      regsub -all {\[[^\]]*\]} $item {} item
      set name [string trim $item]
      if {$direction eq "output" && [regexp {^\w+$} $name]} {
        lappend outputs $name
      }
    }
    return $outputs
  }
  return {}
}

# Checks of one version's run
# Returns a dictionary with the trace lines by clock, the end line and the bench verdict, or an error
# message that names what is missing.
proc load_run {folder run} {
  global ports_only
  set name [label $folder]
  set status_path [file join $folder $run.status]
  set log_path [file join $folder $run.log]
  set trace_path [file join $folder $run.trace]

  if {![file exists $status_path]} {
    return -code error "no simulator status on the $name RTL ($status_path)"
  }
  set channel [open $status_path]
  set status [string trim [read $channel]]
  close $channel
  if {$status eq "124" && !$ports_only} {
    return -code error "the simulator timed out on the $name RTL (see $log_path)"
  }
  if {$status ne "0" && !$ports_only} {
    return -code error "the simulator failed on the $name RTL with exit status '$status' (see $log_path)"
  }

  set verdict ""
  if {[file exists $log_path]} {
    set channel [open $log_path]
    foreach line [split [read $channel] \n] {
      if {[regexp {^BENCH (PASS|FAIL)} $line]} {
        if {$verdict ne ""} {
          close $channel
          return -code error "two bench verdicts on the $name RTL (see $log_path)"
        }
        set verdict $line
      }
    }
    close $channel
  }
  if {$verdict eq "" && !$ports_only} {
    return -code error "the run did not finish on the $name RTL: no bench verdict in $log_path"
  }

  if {![file exists $trace_path] || [file size $trace_path] == 0} {
    return -code error "the trace of the $name RTL is missing or empty ($trace_path)"
  }
  set channel [open $trace_path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel

  set header [lindex $lines 0]
  if {![regexp {^ports (.+)$} $header -> ports]} {
    return -code error "the trace of the $name RTL has no port list ($trace_path)"
  }
  set width [llength $ports]
  set inputs {}
  set first 1
  if {[regexp {^inputs (.+)$} [lindex $lines 1] -> inputs]} {
    set first 2
  }
  set streams [dict create clk {} pclk {} apb {}]
  set end ""
  set number $first
  if {$ports_only && [llength $lines] > 1 && ![string match "end *" [lindex $lines end]]} {
    # A run cut off by a time-out may stop in the middle of its last line
    set lines [lrange $lines 0 end-1]
  }
  foreach line [lrange $lines $first end] {
    incr number
    if {$end ne ""} {
      return -code error "line $number of $trace_path follows the end line"
    }
    set words [split $line " "]
    set kind [lindex $words 0]
    if {$kind eq "end" && [regexp {^end (\d+) (\d+) ([0-9.]+)$} $line -> clk_end pclk_end time]} {
      set end [dict create clk $clk_end pclk $pclk_end time $time]
    } elseif {($kind eq "clk" || $kind eq "pclk") && [llength $words] == $width + 3 &&
              [string is digit -strict [lindex $words 1]] &&
              [string is double -strict [lindex $words 2]]} {
      dict lappend streams $kind [list [lindex $words 1] [lindex $words 2] [lrange $words 3 end]]
    } elseif {$kind eq "apb" && [llength $inputs] > 0 && [llength $words] == [llength $inputs] + 3 &&
              [string is digit -strict [lindex $words 1]] &&
              [string is double -strict [lindex $words 2]]} {
      dict lappend streams apb [list [lindex $words 1] [lindex $words 2] [lrange $words 3 end]]
    } else {
      return -code error "line $number of $trace_path is not a trace line: [string range $line 0 80]"
    }
  }
  if {$end eq "" && $ports_only} {
    # An unfinished run counts as far as its last line
    set end [dict create clk 0 pclk 0 time ""]
    foreach clock {clk pclk} {
      set stream [dict get $streams $clock]
      if {[llength $stream] > 0} {
        dict set end $clock [lindex $stream end 0]
      }
    }
  }
  if {$end eq ""} {
    return -code error "the run did not finish on the $name RTL: the trace has no end line ($trace_path)"
  }

  set outputs [rtl_outputs $folder giu]
  if {[llength $outputs] == 0} {
    return -code error "no output ports found for module giu in [file join $folder design rtl]"
  }
  if {[lsort $outputs] ne [lsort $ports]} {
    return -code error "the trace lists the ports '$ports', but the $name RTL has the outputs '$outputs'"
  }

  return [dict create ports $ports inputs $inputs streams $streams end $end verdict $verdict]
}

# First difference of one clock's lines
# A line is written only where a value changed, so a line in one trace without its partner in the
# other is compared with the other's values from its previous line. Returns {} or
# {cycle time ports reference_values other_values ended}, where ended names the side whose run had
# already ended, if any.
proc first_difference {ports reference other end_reference end_other} {
  set count_reference [llength $reference]
  set count_other [llength $other]
  set previous_reference {}
  set previous_other {}
  for {set index 0} {$index < max($count_reference, $count_other)} {incr index} {
    set line_reference [lindex $reference $index]
    set line_other [lindex $other $index]
    if {$line_reference eq $line_other} {
      set previous_reference [lindex $line_reference 2]
      set previous_other [lindex $line_other 2]
      continue
    }
    if {$line_reference ne "" && ($line_other eq "" || [lindex $line_reference 0] < [lindex $line_other 0])} {
      lassign $line_reference cycle time values_reference
      set values_other $previous_other
      if {$cycle > $end_other} {
        return [list [expr {$end_other + 1}] $time {} {} {} other]
      }
    } elseif {$line_reference eq "" || [lindex $line_other 0] < [lindex $line_reference 0]} {
      lassign $line_other cycle time values_other
      set values_reference $previous_reference
      if {$cycle > $end_reference} {
        return [list [expr {$end_reference + 1}] $time {} {} {} reference]
      }
    } else {
      lassign $line_reference cycle time values_reference
      set values_other [lindex $line_other 2]
    }
    set differing {}
    set shown_reference {}
    set shown_other {}
    foreach port $ports value_reference $values_reference value_other $values_other {
      if {$value_reference ne $value_other} {
        lappend differing $port
        lappend shown_reference $value_reference
        lappend shown_other $value_other
      }
    }
    return [list $cycle $time $differing $shown_reference $shown_other {}]
  }
  return {}
}

# The same, line by line in cycle order, with each data output compared only while its qualifier is
# high on either side. The answer of a new register is left out within the spans, which are measured in
# cycles on pclk lines and in ns on clk lines.
proc first_qualified_difference {ports reference other end_reference end_other {spans {}} {measure cycle}} {
  global qualifiers register_answer
  set qualifier_index {}
  foreach {data qualifier} $qualifiers {
    dict set qualifier_index [lsearch -exact $ports $data] [lsearch -exact $ports $qualifier]
  }
  set answer_columns {}
  if {[llength $spans] > 0} {
    foreach port $register_answer {
      lappend answer_columns [lsearch -exact $ports $port]
    }
  }
  set index_reference 0
  set index_other 0
  set values_reference {}
  set values_other {}
  set count_reference [llength $reference]
  set count_other [llength $other]
  while {$index_reference < $count_reference || $index_other < $count_other} {
    set line_reference [lindex $reference $index_reference]
    set line_other [lindex $other $index_other]
    set cycle_reference [expr {$line_reference eq "" ? -1 : [lindex $line_reference 0]}]
    set cycle_other [expr {$line_other eq "" ? -1 : [lindex $line_other 0]}]
    if {$cycle_other < 0 || ($cycle_reference >= 0 && $cycle_reference <= $cycle_other)} {
      set cycle $cycle_reference
      set time [lindex $line_reference 1]
    } else {
      set cycle $cycle_other
      set time [lindex $line_other 1]
    }
    if {$cycle == $cycle_reference} {
      set values_reference [lindex $line_reference 2]
      incr index_reference
    }
    if {$cycle == $cycle_other} {
      set values_other [lindex $line_other 2]
      incr index_other
    }
    if {$cycle > $end_other} {
      return [list [expr {$end_other + 1}] $time {} {} {} other]
    }
    if {$cycle > $end_reference} {
      return [list [expr {$end_reference + 1}] $time {} {} {} reference]
    }
    set differing {}
    set shown_reference {}
    set shown_other {}
    set column 0
    foreach port $ports value_reference $values_reference value_other $values_other {
      if {$value_reference ne $value_other} {
        set meaningful 1
        if {[dict exists $qualifier_index $column]} {
          set qualifier [dict get $qualifier_index $column]
          set meaningful [expr {[lindex $values_reference $qualifier] ne "0" || [lindex $values_other $qualifier] ne "0"}]
        }
        if {$meaningful && $column in $answer_columns} {
          set meaningful [expr {![within_spans $spans $measure [expr {$measure eq "cycle" ? $cycle : $time}]]}]
        }
        if {$meaningful} {
          lappend differing $port
          lappend shown_reference $value_reference
          lappend shown_other $value_other
        }
      }
      incr column
    }
    if {[llength $differing]} {
      return [list $cycle $time $differing $shown_reference $shown_other {}]
    }
  }
  return {}
}

# Spans of a new register's answer
# The block loads apb_prdata and apb_pslverr at a rising edge of pclk where apb_psel is high and the
# access does not complete (the setup phase, or a wait), and an APB reset clears them. A line shows what
# the previous edge loaded, so after an edge that loads the answer of ADDRESS, the lines show it up to and
# including the edge where another address is loaded. The answer can also end in an APB reset. Then
# apb_pready is low until after the two ports are cleared, and its rise ends the span.
# Returns {open_cycle end_cycle open_time end_time} for each span: pclk lines after open_cycle and before
# end_cycle are left out, and so are clk lines after open_time and before end_time. The two ports change
# only at rising edges of pclk, so clk lines just before end_time hold what the pclk line at end_cycle
# holds, and that line is compared. A span still open when the run ends stays open.
proc register_spans {run address} {
  set inputs [dict get $run inputs]
  set select_column [lsearch -exact $inputs apb_psel]
  set enable_column [lsearch -exact $inputs apb_penable]
  set address_column [lsearch -exact $inputs apb_paddr]
  set ready_column [lsearch -exact [dict get $run ports] apb_pready]
  set word [expr {$address >> 2}]

  # Edges with a line, their times, inputs and apb_pready
  set times [dict create]
  set inputs_at [dict create]
  set ready_at [dict create]
  foreach line [dict get $run streams apb] {
    lassign $line cycle time values
    dict set times $cycle $time
    dict set inputs_at $cycle $values
  }
  foreach line [dict get $run streams pclk] {
    lassign $line cycle time values
    dict set times $cycle $time
    dict set ready_at $cycle [lindex $values $ready_column]
  }
  set cycles [lsort -integer [dict keys $times]]
  set period [pclk_period $cycles $times]

  # Walk over the edges
  # Between two lines nothing changes, and an edge with apb_psel high always has its line, so the
  # edges without a line need no step of their own.
  set spans {}
  set open 0
  set reset_seen 0
  set closing ""
  set inputs_now {}
  set ready_now 0
  foreach cycle $cycles {
    set time [dict get $times $cycle]
    if {$closing ne ""} {
      set end_time [expr {$cycle == $closing ? $time : $closing_time + $period}]
      lappend spans [list $open_cycle $closing $open_time $end_time]
      set closing ""
    }
    if {[dict exists $inputs_at $cycle]} {
      set inputs_now [dict get $inputs_at $cycle]
    }
    if {[dict exists $ready_at $cycle]} {
      set ready_now [dict get $ready_at $cycle]
    }
    set selected [expr {[lindex $inputs_now $select_column] eq "1"}]
    set enabled [expr {[lindex $inputs_now $enable_column] eq "1"}]
    set ready [expr {$ready_now eq "1"}]
    set paddr [lindex $inputs_now $address_column]
    set hit [expr {[string is xdigit -strict $paddr] && (("0x$paddr" >> 2) == $word)}]

    if {$open && $reset_seen && $ready} {
      lappend spans [list $open_cycle $cycle $open_time $time]
      set open 0
    }
    if {$open && !$ready} {
      set reset_seen 1
    }
    if {$selected && !($enabled && $ready)} {
      if {$hit} {
        if {!$open} {
          set open 1
          set open_cycle $cycle
          set open_time $time
        }
        set reset_seen 0
      } elseif {$open} {
        set open 0
        set closing [expr {$cycle + 1}]
        set closing_time $time
      }
    }
  }
  if {$closing ne ""} {
    lappend spans [list $open_cycle $closing $open_time [expr {$closing_time + $period}]]
  } elseif {$open} {
    lappend spans [list $open_cycle Inf $open_time Inf]
  }
  return $spans
}

# Period of pclk, from two lines of consecutive edges or else from the first and the last line
proc pclk_period {cycles times} {
  set previous ""
  foreach cycle $cycles {
    if {$previous ne "" && $cycle == $previous + 1} {
      return [expr {[dict get $times $cycle] - [dict get $times $previous]}]
    }
    set previous $cycle
  }
  set first [lindex $cycles 0]
  set last [lindex $cycles end]
  if {[llength $cycles] < 2 || $last == $first} {
    return 0.0
  }
  return [expr {([dict get $times $last] - [dict get $times $first]) / double($last - $first)}]
}

# Whether a pclk cycle, or the time of a clk line, falls within a span
proc within_spans {spans measure value} {
  foreach span $spans {
    lassign $span open_cycle end_cycle open_time end_time
    if {$measure eq "cycle"} {
      if {$value > $open_cycle && $value < $end_cycle} {
        return 1
      }
    } elseif {$value > $open_time && $value < $end_time} {
      return 1
    }
  }
  return 0
}

# A stream with a line of unchanged values added at each visit {cycle time} that has no line, up to a
# last cycle, so that the first edge after a span is compared even where neither version changed
proc with_visits {stream visits last} {
  set result {}
  set index 0
  set count [llength $stream]
  set previous ""
  foreach visit [lsort -integer -unique -index 0 $visits] {
    lassign $visit cycle time
    if {$cycle > $last} {
      break
    }
    while {$index < $count && [lindex $stream $index 0] < $cycle} {
      set previous [lindex $stream $index]
      lappend result $previous
      incr index
    }
    if {$previous ne "" && ($index == $count || [lindex $stream $index 0] != $cycle)} {
      lappend result [list $cycle $time [lindex $previous 2]]
    }
  }
  return [concat $result [lrange $stream $index end]]
}

# First APB input line that differs between the two runs, up to the end of the shorter run. Returns {}
# or {cycle time names reference_values other_values}.
proc first_input_difference {reference other} {
  set names [dict get $reference inputs]
  set lines_reference [dict get $reference streams apb]
  set lines_other [dict get $other streams apb]
  set last [expr {min([dict get $reference end pclk], [dict get $other end pclk])}]
  for {set index 0} {$index < max([llength $lines_reference], [llength $lines_other])} {incr index} {
    set line_reference [lindex $lines_reference $index]
    set line_other [lindex $lines_other $index]
    if {$line_reference eq $line_other} {
      continue
    }
    if {$line_reference eq "" || ($line_other ne "" && [lindex $line_other 0] < [lindex $line_reference 0])} {
      set line $line_other
    } else {
      set line $line_reference
    }
    lassign $line cycle time
    if {$cycle > $last} {
      return {}
    }
    set values_reference [lindex [lines_through $lines_reference $cycle] end 2]
    set values_other [lindex [lines_through $lines_other $cycle] end 2]
    set differing {}
    set shown_reference {}
    set shown_other {}
    foreach name $names value_reference $values_reference value_other $values_other {
      if {$value_reference ne $value_other} {
        lappend differing $name
        lappend shown_reference $value_reference
        lappend shown_other $value_other
      }
    }
    return [list $cycle $time $differing $shown_reference $shown_other]
  }
  return {}
}

# APB inputs at a pclk edge, as the last line up to it shows them
proc inputs_at {run cycle} {
  set shown {}
  foreach name [dict get $run inputs] value [lindex [lines_through [dict get $run streams apb] $cycle] end 2] {
    lappend shown "$name $value"
  }
  return [join $shown ", "]
}

# Lines of a stream up to a cycle
proc lines_through {stream cycle} {
  set count 0
  foreach line $stream {
    if {[lindex $line 0] > $cycle} {
      break
    }
    incr count
  }
  return [lrange $stream 0 [expr {$count - 1}]]
}

# Runs
lassign $folders reference_folder other_folder
set reference_name [label $reference_folder]
set other_name [label $other_folder]
set failed 0
set runs_with_spans 0

foreach run $runs {
  set problems {}
  if {[catch {load_run $reference_folder $run} reference]} {
    lappend problems $reference
  }
  if {[catch {load_run $other_folder $run} other]} {
    lappend problems $other
  }
  if {[llength $problems] > 0} {
    puts "TRACE FAIL $run: [join $problems {, and }]"
    incr failed
    continue
  }

  set ports [dict get $reference ports]
  if {$ports ne [dict get $other ports]} {
    puts "TRACE FAIL $run: the two traces list different ports"
    incr failed
    continue
  }

  # Spans of the new register, from the reference's inputs, which the other run must share
  set spans {}
  set input_difference {}
  if {$new_register ne ""} {
    if {[llength [dict get $reference inputs]] == 0 || [dict get $reference inputs] ne [dict get $other inputs]} {
      puts "TRACE FAIL $run: the traces do not both hold the APB inputs that -new-register needs"
      incr failed
      continue
    }
    set spans [register_spans $reference $new_register]
    set input_difference [first_input_difference $reference $other]
  }

  # Earliest difference of the two clocks, by time
  set found {}
  foreach clock {clk pclk} {
    set stream_reference [dict get $reference streams $clock]
    set stream_other [dict get $other streams $clock]
    set end_reference [dict get $reference end $clock]
    set end_other [dict get $other end $clock]
    if {$ports_only} {
      set end_reference [expr {min($end_reference, $end_other)}]
      set end_other $end_reference
      set stream_reference [lines_through $stream_reference $end_reference]
      set stream_other [lines_through $stream_other $end_other]
    }
    if {$qualified && [llength $spans] > 0} {
      set measure [expr {$clock eq "pclk" ? "cycle" : "time"}]
      if {$clock eq "pclk"} {
        set visits {}
        foreach span $spans {
          if {[lindex $span 1] ne "Inf"} {
            lappend visits [list [lindex $span 1] [lindex $span 3]]
          }
        }
        set last [expr {min($end_reference, $end_other)}]
        set stream_reference [with_visits $stream_reference $visits $last]
        set stream_other [with_visits $stream_other $visits $last]
      }
      set difference [first_qualified_difference $ports $stream_reference $stream_other $end_reference $end_other \
                      $spans $measure]
    } elseif {$qualified} {
      set difference [first_qualified_difference $ports $stream_reference $stream_other $end_reference $end_other]
    } else {
      set difference [first_difference $ports $stream_reference $stream_other $end_reference $end_other]
    }
    if {$difference ne "" && ($found eq "" || [lindex $difference 1] < [lindex $found 2])} {
      set found [linsert $difference 0 $clock]
    }
  }

  if {$input_difference ne "" && ($found eq "" || [lindex $input_difference 1] <= [lindex $found 2])} {
    lassign $input_difference cycle time differing values_reference values_other
    puts "TRACE FAIL $run: the bench drove the APB inputs differently at pclk cycle $cycle ($time ns),\
          input [join $differing {, }]"
    foreach name $differing value_reference $values_reference value_other $values_other {
      puts "  $name: $reference_name $value_reference, $other_name $value_other"
    }
    incr failed
  } elseif {$found ne ""} {
    lassign $found clock cycle time differing values_reference values_other ended
    if {$ended ne ""} {
      set ended_name [expr {$ended eq "reference" ? $reference_name : $other_name}]
      puts "TRACE FAIL $run: first difference at $clock cycle $cycle, after the run on the $ended_name RTL ended"
    } else {
      set port_list [join $differing ", "]
      puts "TRACE FAIL $run: first difference at $clock cycle $cycle ($time ns), port $port_list"
      foreach port $differing value_reference $values_reference value_other $values_other {
        puts "  $port: $reference_name $value_reference, $other_name $value_other"
      }
      if {$clock eq "pclk" && [llength [dict get $reference inputs]] > 0 &&
          [lsearch -glob $differing apb_*] >= 0} {
        puts "  APB inputs: [inputs_at $reference $cycle]"
      }
    }
    incr failed
  } elseif {$ports_only} {
    set common_end [expr {min([dict get $reference end clk], [dict get $other end clk])}]
    puts "TRACE PASS $run: ports alike up to clk cycle $common_end, as far as both runs reached"
  } elseif {[dict get $reference end clk] != [dict get $other end clk] ||
            [dict get $reference end pclk] != [dict get $other end pclk]} {
    puts "TRACE FAIL $run: the run ends at clk cycle [dict get $reference end clk] on the $reference_name RTL\
          and [dict get $other end clk] on the $other_name RTL"
    incr failed
  } elseif {[dict get $reference verdict] ne [dict get $other verdict]} {
    puts "TRACE FAIL $run: bench verdicts differ ($reference_name '[dict get $reference verdict]',\
          $other_name '[dict get $other verdict]')"
    incr failed
  } elseif {$qualified} {
    set left_out ""
    if {[llength $spans] > 0} {
      set ranges {}
      foreach span $spans {
        lassign $span open_cycle end_cycle
        set last_left_out [expr {$end_cycle eq "Inf" ? "the end" : $end_cycle - 1}]
        lappend ranges "[expr {$open_cycle + 1}] to $last_left_out"
      }
      set accesses [expr {[llength $spans] == 1 ? "an access" : "accesses"}]
      set left_out ", with apb_prdata and apb_pslverr left out in pclk cycles [join $ranges {, }] after\
                    $accesses to $new_register"
      incr runs_with_spans
    }
    puts "TRACE PASS $run: ports alike wherever the interface gives them meaning, up to clk cycle\
          [dict get $reference end clk]$left_out, bench verdict on both: [dict get $reference verdict]"
  } else {
    set clk_lines [llength [dict get $reference streams clk]]
    set pclk_lines [llength [dict get $reference streams pclk]]
    puts "TRACE PASS $run: $clk_lines clk and $pclk_lines pclk lines alike up to clk cycle\
          [dict get $reference end clk], bench verdict on both: [dict get $reference verdict]"
  }
}

if {$failed > 0} {
  puts "TRACE FAIL: $failed of [llength $runs] runs differ or did not run ($reference_name against $other_name)"
  exit 1
}
if {$new_register ne ""} {
  puts "TRACE PASS: all [llength $runs] runs alike ($reference_name against $other_name), with the answer of\
        $new_register left out in $runs_with_spans of them"
} else {
  puts "TRACE PASS: all [llength $runs] runs alike ($reference_name against $other_name)"
}
