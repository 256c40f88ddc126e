# Clock trunks: the nets of the clock network that reach no register clock pin

# Nets of the clock network as a dict from net to trunk or leaf. The walk starts at the clock ports
# and goes on through buffers, inverters, clock gates and the mux, never through a register or a
# memory. Register clock pins are those of flops, and every clock pin of a memory.
proc clock_nets {} {
  set block [ord::get_db_block]
  set register_pins {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
    dict set register_pins [sta::sta_to_db_pin $pin] 1
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [get_property [sta::db_to_sta_pin $iterm] is_clock]} {
        dict set register_pins $iterm 1
      }
    }
  }

  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend pending [[$block findBTerm [get_full_name $source]] getNet]
    }
  }

  set nets {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $nets $net]} {
      continue
    }
    set kind trunk
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[dict exists $register_pins $iterm]} {
        set kind leaf
        continue
      }
      set inst [$iterm getInst]
      set cell [sta::db_to_sta_inst $inst]
      if {[get_property $cell is_macro] || ([get_property $cell is_sequential] && ![get_property $cell is_clock_gate])} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
    dict set nets $net $kind
  }
  return $nets
}
