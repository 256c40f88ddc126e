# Reserved M7 tracks of giu
# They are closed after the power grid, whose via stacks the blockages would otherwise stop.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die_top [[$block getDieArea] yMax]
source $::env(DESIGN_DIR)/geometry.tcl
lassign [notch_corner] notch_x notch_y

# Every fourth M7 track, counted from the first, belongs to chip nets that cross the block. Each is
# closed by an obstruction of wire width along its whole length inside the L.
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set reserved_x {}
for {set index 0} {$index < [llength $m7_tracks]} {incr index 4} {
  lappend reserved_x [lindex $m7_tracks $index]
}

# Supply stacks on reserved tracks
# Over a macro the grid drops its stacks where the macro's M4 supply pins meet an M9 strap, so a
# pin can put a stack on a reserved track. Such a stack is taken out whole, from its M4 landing
# up to the strap, and the macro pin keeps the stacks of its other straps.
set m9 [$tech findLayer M9]
set strap_half_width [expr {[$m9 getWidth] / 2 + 800}]
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set shapes [$swire getWires]
    set doomed {}
    foreach shape $shapes {
      if {[$shape isVia] || [$shape getTechLayer] ne $m7} {
        continue
      }
      set hit 0
      foreach x $reserved_x {
        if {[$shape xMin] < $x + $half_width && [$shape xMax] > $x - $half_width} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        continue
      }
      set low [expr {[$shape yMin] - 100}]
      set high [expr {[$shape yMax] + 100}]
      set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
      foreach other $shapes {
        if {[$other yMin] < $low || [$other yMax] > $high} {
          continue
        }
        if {[$other xMin] > $centre || [$other xMax] < $centre} {
          continue
        }
        if {[$other xMax] - [$other xMin] > 4 * $strap_half_width} {
          continue
        }
        if {![$other isVia] && [$other getTechLayer] eq $m9} {
          continue
        }
        lappend doomed $other
      }
    }
    foreach shape [lsort -unique $doomed] {
      odb::dbSBox_destroy $shape
      incr removed
    }
  }
}
utl::info FLW 904 "$removed supply shapes taken off reserved M7 tracks."

set reserved 0
for {set index 0} {$index < [llength $m7_tracks]} {incr index 4} {
  set x [lindex $m7_tracks $index]
  set top [expr {$x + $half_width <= $notch_x ? $die_top : $notch_y}]
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $top
  incr reserved
}
utl::info FLW 903 "$reserved M7 tracks reserved for chip nets."
