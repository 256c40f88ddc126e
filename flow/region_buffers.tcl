# Repair buffers of fenced cells join their region

# A region holds its members and no other cell. Repair puts buffers on the nets of fenced cells, and
# legalization moves those that it did not make members out of the region: hold buffers on the write
# data of the first inverse pair stood west of the row, and each of their nets crossed the macro twice
# on M6. A buffer or inverter whose chain runs between members of one region, or between them and
# macros, joins that region, and the next legalization moves it to the nearest free site inside. It
# is not moved beside its members, because the hold that repair counted on would then be lost and
# bought again with more buffers. Clock nets are left to the tree stage's own steps.

proc free_buffer {inst} {
  expr {[$inst getGroup] eq "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}
}

proc signal_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"
        && (($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal]))} {
      return [$iterm getNet]
    }
  }
  return ""
}

set block [ord::get_db_block]
set joined 0
foreach buffer [$block getInsts] {
  if {![free_buffer $buffer]} {
    continue
  }

  # Ends of the chain: the driver behind it and the loads after it, through other free buffers
  set ends {}
  set net [signal_net $buffer in]
  for {set depth 0} {$net ne "" && $depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {[llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
      set ends {}
      set net ""
      lappend ends port
      break
    }
    set inst [$driver getInst]
    if {![free_buffer $inst]} {
      lappend ends $inst
      break
    }
    set net [signal_net $inst in]
  }
  set frontier [list [signal_net $buffer out]]
  while {[llength $frontier] > 0 && [llength $ends] < 200} {
    set next {}
    foreach net $frontier {
      if {$net eq "" || [llength [$net getBTerms]] > 0} {
        lappend ends port
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[free_buffer $inst]} {
          lappend next [signal_net $inst out]
        } else {
          lappend ends $inst
        }
      }
    }
    set frontier $next
  }

  # One region among the ends, macros aside
  set groups {}
  foreach end $ends {
    if {$end eq "port"} {
      set groups [list NULL]
      break
    }
    if {![[$end getMaster] isBlock]} {
      lappend groups [$end getGroup]
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] != 1 || [lindex $groups 0] eq "NULL"} {
    continue
  }
  [lindex $groups 0] addInst $buffer
  incr joined
}
utl::info FLW 978 "Repair buffers joined to the region of the cells that they serve: $joined."
