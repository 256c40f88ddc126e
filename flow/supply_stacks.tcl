# Supply via stacks after the power grid
# The grid drops a single-cut stack up to M9 wherever a rail, or an M4 supply stripe of a memory,
# crosses an M9 strap of its net. Their pads on M4 and M6 take horizontal tracks in every strap
# column, and every horizontal wire has to cross those columns. Over a macro row M6 is the only
# horizontal layer. The reserved tracks come first, since their step takes out stacks of its own.

source $::env(DESIGN_DIR)/tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stacks of a net whose shapes all share a centre inside a box, in a dict from y to x to shapes.
# Rails, M9 straps and the vias between M1 and M2 are not part of a stack.
proc stacks_in {net_name box} {
  lassign $box x0 y0 x1 y1
  set stacks [dict create]
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M1"} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] in {M1 M2 M9}} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        dict update stacks $y row {
          dict lappend row $x $shape
        }
      }
    }
  }
  return $stacks
}

proc remove_stack {shapes} {
  foreach shape $shapes {
    odb::dbSBox_destroy $shape
  }
  llength $shapes
}

# Memory stripes
# Each stripe of a 16.7 um memory meets two or three straps of its net, one stack every 0.77 um down
# each strap. The stripes of a supply pin are one port, so each stripe of a 256x128 memory keeps one
# stack, on its straps in turn from the bottom up. The staging register files keep all of theirs,
# because the block's highest static drop is at those two macros.
set removed 0
set stripes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set stacks [stacks_in $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    foreach y [lsort -integer [dict keys $stacks]] {
      set columns [lsort -integer [dict keys [dict get $stacks $y]]]
      set keep [lindex $columns [expr {$stripes % [llength $columns]}]]
      foreach x $columns {
        if {$x != $keep} {
          incr removed [remove_stack [dict get $stacks $y $x]]
        }
      }
      incr stripes
    }
  }
}
utl::info FLW 905 "$stripes memory supply stripes keep one stack each; $removed shapes of the others taken out."

# Rails at the notch's inner corner
# The inverse bank's copy state and the precoder acceptance stand between the inverse row and the
# channel row's read band, from the inverse read band's west end to the east edge, and fill M6 in
# the strap columns there. In that box a rail keeps the stacks at both ends of each piece and every
# other stack between, offset from one rail to the next. Our estimate of the static drop leaves the
# block's worst drop where it was.
set inverse_lefts {}
set inverse_top 0
set channel_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  if {[string match u_inv_bank.* [$inst getName]]} {
    lappend inverse_lefts [$box xMin]
    set inverse_top [expr {max($inverse_top, [$box yMax])}]
  } else {
    set channel_bottom [expr {min($channel_bottom, [$box yMin])}]
  }
}
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]
set corner_box [list [lindex [lsort -integer $inverse_lefts] 2] $inverse_top [[$block getDieArea] xMax] \
  [expr {$channel_bottom - $halo - round($::env(GIU_CHANNEL_BAND_UM) * $dbu)}]]

# A gap of more than one strap pitch between two stacks of a rail starts a new piece.
set strap_gap [expr {round(8.0 * $dbu)}]
set removed 0
set kept 0
foreach net_name {VDD VSS} {
  set stacks [stacks_in $net_name $corner_box]
  set rail 0
  foreach y [lsort -integer [dict keys $stacks]] {
    set pieces {}
    set piece {}
    foreach x [lsort -integer [dict keys [dict get $stacks $y]]] {
      if {[llength $piece] > 0 && $x - [lindex $piece end] > $strap_gap} {
        lappend pieces $piece
        set piece {}
      }
      lappend piece $x
    }
    lappend pieces $piece
    foreach piece $pieces {
      set last [expr {[llength $piece] - 1}]
      for {set index 0} {$index <= $last} {incr index} {
        if {$index > 0 && $index < $last && ($index + $rail) % 2} {
          incr removed [remove_stack [dict get $stacks $y [lindex $piece $index]]]
        } else {
          incr kept
        }
      }
    }
    incr rail
  }
}
utl::info FLW 906 "Rails at the notch corner keep $kept stacks; $removed shapes of the others taken out."
