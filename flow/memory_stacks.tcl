# Supply via stacks over the memories
# The grid drops a single-cut stack from M4 to M9 wherever a supply stripe of a memory crosses an M9
# strap of its net, so each stripe of a 16.7 um macro gets two or three stacks, one every 0.77 um
# down each strap. Over a macro row M6 is the only horizontal layer, and their M6 pads take its
# tracks in every strap column. The stripes of a supply pin are one port, so each stripe of a
# 256x128 memory keeps one stack, on its straps in turn from the bottom up. The staging register
# files keep all of theirs, because the block's highest static drop is at those two macros.
# The reserved tracks come first, since their step takes out stacks of its own.

source $::env(DESIGN_DIR)/tracks.tcl

set block [ord::get_db_block]
set m9 [[[ord::get_db] getTech] findLayer M9]
set removed 0
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {

    # Stacks over this macro, by the centre that all their shapes share
    set stacks [dict create]
    set stripes [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
          continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          if {![dict exists $stacks "$x $y"]} {
            dict lappend stripes $y $x
          }
          dict lappend stacks "$x $y" $shape
        }
      }
    }

    # One stack for each stripe
    set index 0
    foreach y [lsort -integer [dict keys $stripes]] {
      set columns [lsort -integer [dict get $stripes $y]]
      set keep [lindex $columns [expr {$index % [llength $columns]}]]
      foreach x $columns {
        if {$x == $keep} {
          incr kept
          continue
        }
        foreach shape [dict get $stacks "$x $y"] {
          odb::dbSBox_destroy $shape
          incr removed
        }
      }
      incr index
    }
  }
}
utl::info FLW 905 "Memory supply stacks: $kept kept, one for each stripe; $removed shapes of the others taken out."
