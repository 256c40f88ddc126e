# Scan-enable hold repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design scan_start.odb scan_start.sdc
source $::env(DESIGN_DIR)/modes.tcl
set block [ord::get_db_block]

# Released state
set masters {}
set locations {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

# Parasitics and modes
# The port budgets count from the register nearest the mean clock arrival, which is chosen when the
# constraints are read, so they are read on the extraction, as sign-off reads them. The test modes'
# scenes exist only from then on, so the parasitics are read once more.
set spef $::env(RESULTS_DIR)/scan_enable.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
read_modes $::env(GIU_FUNC_SDC)
read_spef $spef
report_mode_slack "Routed layout, extracted parasitics"

proc extracted {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  read_spef $::spef
  report_mode_slack $label
}

# Scan-enable leaves
# The tree is every net reached from the port through buffers and inverters. A leaf is a net of it
# that drives scan-enable pins, of the scan flops and of the clock gates.
proc scan_enable_leaves {} {
  set leaves {}
  set queue [list [[$::block findBTerm scan_en] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        dict lappend leaves [$net getName] "[$inst getName]/SE"
      }
    }
  }
  return $leaves
}

# Worst hold and setup slack over the pins of a leaf, in every scene
proc leaf_slack {pins} {
  set hold 1e9
  set setup 1e9
  foreach pin $pins {
    set hold [expr {min($hold, [get_property [get_pins $pin] slack_min])}]
    set setup [expr {min($setup, [get_property [get_pins $pin] slack_max])}]
  }
  return [list $hold $setup]
}

proc leaf_score {pins} {
  return [tcl::mathfunc::min {*}[leaf_slack $pins]]
}

# Input pin of a leaf's driver, where that driver is a buffer or inverter whose loads are all
# scan-enable pins
proc leaf_driver_input {leaf} {
  set input ""
  foreach iterm [[$::block findNet $leaf] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
        return ""
      }
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          set input "[$driver getName]/[[$pin getMTerm] getName]"
        }
      }
    } elseif {[[$iterm getMTerm] getName] ne "SE"} {
      return ""
    }
  }
  return $input
}

proc centre_of {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set box [[$::block findITerm $pin] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set units [expr {double([$::block getDbUnitsPerMicron]) * [llength $pins]}]
  return [list [expr {$sum_x / $units}] [expr {$sum_y / $units}]]
}

proc pin_snapshot {} {
  set snapshot {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set snapshot [$net getName] [lsort [lmap iterm [$net getITerms] {list [$iterm getName] [[$iterm getInst] getLocation]}]]
    }
  }
  return $snapshot
}

# Rounds
# In the test modes the APB domain is clocked behind the clock mux, up to 65 ps after the register that
# the scan_en budget counts from, and the tree reaches some of its flops through four buffers. A delay
# at the root would also take the functional bound on scan_en into the APB domain, which has 14 ps to
# spare at SS, so each leaf with a pin below the floor (0 ps unless GIU_SCAN_ENABLE_FLOOR is set) gets
# a delay cell of its own. The places tried are ahead of the leaf's pins under the hold margin, ahead
# of those below the floor, and ahead of the leaf's driver where that drives scan-enable pins alone,
# which then keeps its own drive at the pins. A weak cell at 14 pins added 55 ps and 66 ps of slew,
# and with that 20 ps of setup time. Of every place and size the one that leaves the most of the
# smaller of hold and setup slack on the leaf's pins is kept. A second round takes the leaves that the
# first one's routes leave below the floor.
set delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin $::env(GIU_ECO_HOLD_MARGIN)
set hold_floor [expr {[info exists ::env(GIU_SCAN_ENABLE_FLOOR)] ? $::env(GIU_SCAN_ENABLE_FLOOR) : 0}]
for {set eco_round 1} {$eco_round <= $::env(GIU_ECO_ROUNDS)} {incr eco_round} {
  set repairs {}
  set leaves [scan_enable_leaves]
  dict for {leaf pins} $leaves {
    foreach pin $pins {
      if {[get_property [get_pins $pin] slack_min] < $hold_floor} {
        dict set repairs $leaf $pins
        break
      }
    }
  }
  utl::info FLW 985 "Scan-enable hold, round $eco_round: [dict size $leaves] leaves, [dict size $repairs] with a pin below $hold_floor ps."
  if {![dict size $repairs]} {
    break
  }

  remove_fillers
  source $::env(DESIGN_DIR)/global_route.tcl
  global_route -start_incremental
  set snapshot [pin_snapshot]
  dict for {leaf pins} $repairs {
    lassign [leaf_slack $pins] hold_before setup_before
    set late {}
    set missing {}
    foreach pin $pins {
      set slack [get_property [get_pins $pin] slack_min]
      if {$slack < $hold_margin} {
        lappend late $pin
      }
      if {$slack < $hold_floor} {
        lappend missing $pin
      }
    }
    set places {}
    if {[llength $late]} {
      lappend places $late
    }
    if {[llength $missing] && [llength $missing] < [llength $late]} {
      lappend places $missing
    }
    set input [leaf_driver_input $leaf]
    if {$input ne ""} {
      lappend places [list $input]
    }

    set best_score [leaf_score $pins]
    set best {}
    foreach loads $places {
      set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $loads] \
        -location [centre_of $loads] -buffer_name scan_enable_delay -net_name scan_enable_delay]
      foreach master $delay_cells {
        replace_cell $cell $master
        set score [leaf_score $pins]
        if {$score > $best_score} {
          set best_score $score
          set best [list $loads $master]
        }
      }
      remove_buffers $cell
    }
    if {![llength $best]} {
      utl::warn FLW 986 [format "Scan-enable leaf %s: no cell helps (hold %.1f ps, setup %.1f ps)." \
        $leaf $hold_before $setup_before]
      continue
    }
    lassign $best loads master
    insert_buffer -buffer_cell $master -load_pins [get_pins $loads] -location [centre_of $loads] \
      -buffer_name scan_enable_delay -net_name scan_enable_delay
    lassign [leaf_slack $pins] hold setup
    utl::info FLW 986 [format "Scan-enable leaf %s: %s ahead of %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps." \
      $leaf $master [expr {[llength $loads] == 1 ? [lindex $loads 0] : "[llength $loads] pins"}] \
      $hold_before $hold $setup_before $setup]
  }

  # Legalization
  # Every released cell is locked, so only the new cells move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] &&
        ([dict get $locations $name] ne [$inst getLocation] || [dict get $masters $name] ne [[$inst getMaster] getName])} {
      error "scan-enable hold: released cell $name moved or resized"
    }
  }

  # Changed nets
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {list [$iterm getName] [[$iterm getInst] getLocation]}]]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $pins} {
      utl::info FLW 987 "Scan-enable hold, round $eco_round: net $name routed again."
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  utl::info FLW 987 "Scan-enable hold, round $eco_round: $touched nets routed again."

  # Routing and fill
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/scan_enable_drc.rpt -verbose 1
  source $::env(DESIGN_DIR)/trunk_reroute.tcl
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extracted "After scan-enable hold round $eco_round, extracted parasitics"
}

# Cells added
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $masters [$inst getName]] && ![string match FILL* $master] && ![string match DECAP* $master]} {
    utl::info FLW 988 "Scan-enable hold cell [$inst getName] ($master) at [$inst getLocation]."
  }
}
write_db $::env(RESULTS_DIR)/scan_enable.odb
write_def $::env(RESULTS_DIR)/scan_enable.def
