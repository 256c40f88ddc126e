# Clock trunk pins kept apart
# Where a tree cell stands right beside the cell that it drives on a trunk, the router joins both pins
# to one via stack and runs a jumper between them on M2, off the trunk layers. A buffer or inverter
# closer than GIU_TRUNK_PIN_GAP_UM to the other pin of such a pair is moved to the nearest free place
# that clears all its trunk neighbours, so that the router has only trunk guides between the pins.

source $::env(DESIGN_DIR)/clock_trunks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round($::env(GIU_TRUNK_PIN_GAP_UM) * $dbu)}]

proc tree_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc box_gap {x0 y0 x1 y1 box} {
  set x [expr {max(0, [$box xMin] - $x1, $x0 - [$box xMax])}]
  set y [expr {max(0, [$box yMin] - $y1, $y0 - [$box yMax])}]
  expr {max($x, $y)}
}

proc pin_gap {first second} {
  set box [$first getBBox]
  box_gap [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$second getBBox]
}

# Driver and load pins of the trunks that stand closer than the gap
proc close_pairs {trunks gap} {
  set pairs {}
  foreach net $trunks {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && [pin_gap $driver $load] < $gap} {
        lappend pairs [list $driver $load]
      }
    }
  }
  return $pairs
}

# Pins of a cell on trunks, each with the pins across its trunk: the driver for an input, the loads
# for an output
proc trunk_neighbours {inst trunks} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net ni $trunks} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [$other isOutputSignal] != [$iterm isOutputSignal]} {
        lappend others $other
      }
    }
    lappend found [list $iterm $others]
  }
  return $found
}

# Free sites
# Each row's cells and macros as sorted lists of starts and ends, so that a moved cell is set down on
# free sites and legalization leaves it where it was put. Exclusive regions and hard blockages count
# as taken.
proc row_occupancy {row_height} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set index [lsearch -integer -sorted -bisect $row_ys [expr {[$box yMin] - $row_height + 1}]]
    for {set index [expr {max($index, 0)}]} {$index < [llength $row_ys]} {incr index} {
      set y [lindex $row_ys $index]
      if {$y >= [$box yMax]} {
        break
      }
      if {$y + $row_height <= [$box yMin]} {
        continue
      }
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  set occupancy {}
  dict for {y segments} $rows {
    set spans [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    dict set occupancy $y [list $segments [lmap span $spans {lindex $span 0}] [lmap span $spans {lindex $span 1}]]
  }
  return $occupancy
}

proc site_free {occupancy blocked y x0 x1} {
  if {![dict exists $occupancy $y]} {
    return 0
  }
  lassign [dict get $occupancy $y] segments starts ends
  set inside 0
  foreach row $segments {
    set box [$row getBBox]
    if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  set index [lsearch -integer -sorted -bisect $starts [expr {$x1 - 1}]]
  if {$index >= 0 && [lindex $ends $index] > $x0} {
    return 0
  }
  set height [[[lindex $segments 0] getBBox] dy]
  foreach blockage $blocked {
    lassign $blockage bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y < $by1 && $y + $height > $by0} {
      return 0
    }
  }
  return 1
}

# Nearest free place, in this row or the four on either side and within 200 sites, that leaves every
# trunk neighbour at the gap and a margin. A free site on each side keeps the neighbours' padding.
proc clear_place {inst trunks gap site_width row_height occupancy blocked} {
  set margin [expr {2 * $site_width}]
  set neighbours [trunk_neighbours $inst $trunks]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost 0
  foreach rows {0 -1 1 -2 2 -3 3 -4 4} {
    set dy [expr {$rows * $row_height}]
    for {set step 0} {$step <= 200} {incr step} {
      set cost [expr {$step * $site_width + abs($dy)}]
      if {$best ne "" && $cost >= $best_cost} {
        break
      }
      foreach direction {1 -1} {
        set dx [expr {$direction * $step * $site_width}]
        if {($dx == 0 && $dy == 0) ||
            ![site_free $occupancy $blocked [expr {$y + $dy}] [expr {$x + $dx - $site_width}] \
                [expr {$x + $dx + $width + $site_width}]]} {
          continue
        }
        set clear 1
        foreach entry $neighbours {
          lassign $entry pin others
          set box [$pin getBBox]
          foreach other $others {
            if {[box_gap [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] \
                  [expr {[$box yMax] + $dy}] [$other getBBox]] < $gap + $margin} {
              set clear 0
              break
            }
          }
          if {!$clear} {
            break
          }
        }
        if {$clear} {
          set best [list $dx $dy]
          set best_cost $cost
          break
        }
      }
    }
  }
  return $best
}

set trunks {}
dict for {net kind} [clock_nets] {
  if {$kind eq "trunk"} {
    lappend trunks $net
  }
}
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]

set blocked {}
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    foreach box [$region getBoundaries] {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set moved {}
set first [llength [close_pairs $trunks $gap]]
for {set round 1} {$round <= 3} {incr round} {
  set pairs [close_pairs $trunks $gap]
  if {![llength $pairs]} {
    break
  }

  set movers {}
  foreach pair $pairs {
    lassign $pair driver load
    if {[tree_buffer [$load getInst]]} {
      dict set movers [$load getInst] 1
    } elseif {[tree_buffer [$driver getInst]]} {
      dict set movers [$driver getInst] 1
    }
  }
  set occupancy [row_occupancy $row_height]
  set claimed {}
  foreach inst [dict keys $movers] {
    set place [clear_place $inst $trunks $gap $site_width $row_height $occupancy [concat $blocked $claimed]]
    if {$place eq ""} {
      continue
    }
    lassign $place dx dy
    lassign [$inst getLocation] x y
    set row [lindex [dict get $occupancy [expr {$y + $dy}]] 0 0]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    set box [$inst getBBox]
    lappend claimed [list [expr {[$box xMin] - $site_width}] [$box yMin] [expr {[$box xMax] + $site_width}] [$box yMax]]
    dict set moved [$inst getName] 1
  }
  detailed_placement
}

set left [llength [close_pairs $trunks $gap]]
utl::info FLW 984 [format "Trunk pins closer than %.2f um: %d pairs, %d tree cells moved, %d pairs left." \
  $::env(GIU_TRUNK_PIN_GAP_UM) $first [dict size $moved] $left]
