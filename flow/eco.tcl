# Post-route ECO: repair in every mode at both corners, then route the changed nets and fill again

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(DESIGN_DIR)/modes.tcl
set block [ord::get_db_block]

# Parasitics
# Extraction refuses a layout with shorts (RCX-0577). On such a layout the ECO repairs with estimates
# from the global routes instead, and says so in the log. ASAP7 has one set of extraction rules, so
# one extraction serves every scene.
proc read_parasitics {spef} {
  if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    utl::warn FLW 980 "Extraction refused the layout ($message), so timing uses global-route estimates."
    estimate_parasitics -global_routing
    return ""
  }
  write_spef $spef
  read_spef $spef
  return $spef
}

proc parasitics_label {spef} {
  return [expr {$spef eq "" ? "global-route estimates" : "extracted parasitics"}]
}

# Constraints after the parasitics
# The port budgets count from the register nearest the mean clock arrival, and that register is
# chosen when the constraints are read. Read on the extracted layout, as the sign-off command reads
# them, the choice is the same as sign-off's. The test modes' scenes exist only from here on, so the
# parasitics are read once more.
set spef [read_parasitics $::env(RESULTS_DIR)/5_4_eco_before.spef]
read_modes $::env(GIU_FUNC_SDC)
if {$spef eq ""} {
  estimate_parasitics -global_routing
} else {
  read_spef $spef
}
report_mode_slack "Routed layout, [parasitics_label $spef]"

# Routing settings
# Padding, the layer ranges and the clock trunks' own range are settings of the session, so the
# global routing hook sets them again before anything is placed or routed.
source $::env(DESIGN_DIR)/global_route.tcl

# Rounds
# The repairs of a round see the new cells' nets without wire, since extraction has not seen them
# yet: a hold buffer into two memory data pins read 152 ps of slew in the first round and 320.5 ps at
# sign-off, over the kit's 320 ps (sign-off run 10). A second round repairs slew, load and hold once
# more on the extraction of the first round's routes; it leaves setup alone and ends at once where it
# changes no cell.
for {set eco_round 1} {$eco_round <= $::env(GIU_ECO_ROUNDS)} {incr eco_round} {
  remove_fillers

  # State before the edits
  set masters {}
  set locations {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
  }
  set net_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }

  # Repair
  # The flow's stage scripts bar the platform's weak cells each on their own, and so must this one. Hold
  # buffers keep a setup margin, and the slew and load of the nets that they drive are repaired once more
  # after them. Setup is repaired here to a margin too, since the sign-off command reads setup below the
  # flow's own extracted figure (6.7 ps below it on the sixth sign-off run's layout). Slew keeps a margin
  # as well: sign-off read 321.3 ps against the kit's 320 ps at a hold buffer into two memory data pins
  # that the flow had passed.
  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  repair_design -slew_margin $::env(GIU_ECO_SLEW_MARGIN)
  if {$eco_round == 1} {
    repair_timing -setup -setup_margin $::env(GIU_ECO_SETUP_MARGIN)
  }
  repair_timing -hold -hold_margin $::env(GIU_ECO_HOLD_MARGIN) -setup_margin $::env(GIU_HOLD_SETUP_MARGIN)
  repair_design -slew_margin $::env(GIU_ECO_SLEW_MARGIN)

  # Test-mode select
  # Every mode holds test_mode constant, so repair passes over its nets, which still carry slew to the
  # reset bypasses and the clock mux across the die. Its case value is lifted for one more repair.
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $::env(GIU_ECO_SLEW_MARGIN)
  set_case_analysis 0 [get_ports test_mode]

  # Legalization
  # Cells that the repairs left as they were are locked, so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Changed nets
  # A net loses its wires when one of its pins belongs to a new, resized or moved cell, or when its
  # pins are not the ones it had.
  set changed_cells 0
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
        [dict get $locations $name] eq [$inst getLocation]} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $net 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $net]} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne $pins} {
      dict set touched $net 1
    }
  }
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 981 "ECO round $eco_round: $changed_cells new, resized or moved cells, [dict size $touched] nets routed again."

  # Routing
  global_route -end_incremental
  if {$changed_cells == 0} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    break
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  source $::env(DESIGN_DIR)/trunk_reroute.tcl

  # Fill
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  set spef [read_parasitics $::env(RESULTS_DIR)/5_4_eco_after.spef]
  report_mode_slack "After ECO round $eco_round, [parasitics_label $spef]"
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
