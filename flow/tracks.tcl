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
set reserved 0
for {set index 0} {$index < [llength $m7_tracks]} {incr index 4} {
  set x [lindex $m7_tracks $index]
  set top [expr {$x + $half_width <= $notch_x ? $die_top : $notch_y}]
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $top
  incr reserved
}
utl::info FLW 903 "$reserved M7 tracks reserved for chip nets."
