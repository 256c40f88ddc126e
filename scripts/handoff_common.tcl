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

# Area of the die outline in the DEF, a rectangle or a rectilinear polygon, in um2
proc def_footprint {def} {
  set file [open $def]
  set units ""
  set points {}
  while {[gets $file line] >= 0} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units
    if {[regexp {^\s*DIEAREA\M(.*)$} $line -> text]} {
      while {![string match *\;* $text] && [gets $file more] >= 0} {
        append text " " $more
      }
      set points [regexp -all -inline {\(\s*-?\d+\s+-?\d+\s*\)} $text]
      break
    }
  }
  close $file
  if {$units eq "" || [llength $points] < 2} {
    fail "footprint: no UNITS and DIEAREA in $def"
  }
  set corners [lmap point $points { string trim $point "() " }]
  if {[llength $corners] == 2} {
    lassign [concat {*}$corners] x0 y0 x1 y1
    set corners [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1] [list $x1 $y0]]
  }

  # Shoelace sum, exact in database units
  set twice 0
  set count [llength $corners]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $corners $i] x0 y0
    lassign [lindex $corners [expr {($i + 1) % $count}]] x1 y1
    incr twice [expr {$x0 * $y1 - $x1 * $y0}]
  }
  expr {abs($twice) / 2.0 / $units / $units}
}

# Verilog of a wrapper with the block's ports, wired straight to one instance of the model cell giu
proc write_wrapper {netlist wrapper_file} {
  set names {}
  foreach port [netlist_ports $netlist] {
    lassign $port name direction
    regsub {\[\d+\]$} $name {} bus
    if {$bus ni $names} {
      lappend names $bus
    }
  }
  set wrapper [open $wrapper_file w]
  puts $wrapper "module giu_wrapper ([join $names {, }]);"
  set header [open $netlist]
  set inside 0
  while {[gets $header line] >= 0} {
    if {[regexp {^\s*module\s+giu\M} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\M} $line]} {
      puts $wrapper $line
    } elseif {$inside && [regexp {^\s*wire\M} $line]} {
      break
    }
  }
  close $header
  puts $wrapper "  giu u_giu ([join [lmap bus $names { format ".%s(%s)" $bus $bus }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
}
