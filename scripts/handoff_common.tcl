# Shared by the read-backs of the hand-off views

proc fail {message} {
  puts "HANDOFF FAIL $message"
  exit 1
}

# Ports of the block netlist's top module, as {name direction} for every bit
proc netlist_ports {netlist} {
  set file [open $netlist]
  set ports {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+giu\M} $line]} {
      set inside 1
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*\w+\s+\S+\s*\(} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
      if {$high eq ""} {
        lappend ports [list $name $direction]
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend ports [list "$name\[$bit\]" $direction]
        }
      }
    }
  }
  close $file
  if {![llength $ports]} {
    fail "netlist: no ports of giu in $netlist"
  }
  return $ports
}

# Liberty of the standard cells at one corner (SS, TT or FF) and the memories' typical views, with
# by_corner into the timer's corner of that name
# With a folder for copies, the clock gates' arcs lose their condition on ENA and SE. The timer passes
# no clock edge through an arc whose condition is held true by a constant, so in the shift mode, where
# scan_en holds SE at 1, every gated register would be left untimed.
proc read_corner_libraries {platform corner {copies ""} {by_corner 0}} {
  set options [expr {$by_corner ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # Some groups ship two releases at one corner. The first, which the flow and sign-off read, is taken.
      set library [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
      if {$group eq "SEQ" && $copies ne ""} {
        set source [open $library]
        set copy [open $copies/[file tail $library] w]
        set previous ""
        while {[gets $source line] >= 0} {
          if {!([string match {*timing_type : combinational*} $previous] && [string match {*when : "(ENA) + (!ENA \* SE)";*} $line])} {
            puts $copy $line
          }
          set previous $line
        }
        close $source
        close $copy
        set library $copies/[file tail $library]
      }
      read_liberty {*}$options $library
    }
  }
  read_liberty {*}$options $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty {*}$options $platform/lib/NLDM/fakeregfile_128x64.lib
}
