# Macro placement of giu, from the data flow
# The channel row runs along the north edge of the upper-left arm and the inverse row along the
# south edge of the lower arm, flush east under the notch. Each row is four mirrored pairs whose
# pins face each other across a channel, where the first level of the bank mux sits. The staging
# pair stands stacked against the west edge, just below the channel row's read band.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(DESIGN_DIR)/geometry.tcl

set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set margin $::env(GIU_CORE_MARGIN)
set channel $::env(GIU_CHANNEL_UM)
set pair_gap $::env(GIU_PAIR_GAP_UM)

# Macros of one master whose names match a pattern, in the order of the index in their names
proc find_macros_by {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      regexp {(\d+)\D*$} [regsub -all {\[(\d+)\]} [$inst getName] {_\1_}] -> index
      lappend found [list [expr {[info exists index] ? $index : 0}] [$inst getName] $inst]
      unset -nocomplain index
    }
  }
  lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 2 }
}

# One row of four pairs, west to east from x, with the orientations of the west and east macro of a pair
proc place_row {macros x y west_orient east_orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
  foreach {west east} $macros {
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation $west_orient
    set x [expr {$x + $macro_width + $::env(GIU_CHANNEL_UM)}]
    place_macro -macro_name [$east getName] -location [list $x $y] -orientation $east_orient
    set x [expr {$x + $macro_width + $::env(GIU_PAIR_GAP_UM)}]
  }
}

set channel_macros [find_macros_by fakeram_256x128 {chan}]
set inverse_macros [find_macros_by fakeram_256x128 {inv}]
set staging_macros [concat [find_macros_by fakeregfile_128x64 {low}] [find_macros_by fakeregfile_128x64 {high}]]
if {[llength $channel_macros] != 8 || [llength $inverse_macros] != 8 || [llength $staging_macros] != 2} {
  utl::error FLW 930 "Expected 8 channel, 8 inverse and 2 staging macros, found [llength $channel_macros],\
    [llength $inverse_macros] and [llength $staging_macros]."
}
set bank_height [expr {double([[[lindex $channel_macros 0] getMaster] getHeight]) / $dbu}]

# Channel row
# Turned upside down, so that the address and control pins at the top of the macro face the core.
# It stands one M4 pitch below the core's top edge, because the placer snaps the pins onto their
# tracks and can move the row up by part of a pitch.
set track_pitch 0.048
place_row $channel_macros $margin [expr {$height - $margin - $bank_height - $track_pitch}] R180 MX

# Inverse row
place_row $inverse_macros [expr {$width - $margin - [bank_row_length]}] $margin MY R0

# Staging pair
# The two files stand one above the other against the west edge, both with their pins on the east
# side toward one channel. The report registers and the vector registers both reach that channel, so
# neither the write data nor the read data crosses a file, and the report pins lie on the west edge
# below the stack. The upper file is turned upside down, so that the enable and clock pins, which
# both files share, meet in the middle of the stack.
lassign [staging_stack] lower_y upper_y
place_macro -macro_name [[lindex $staging_macros 0] getName] -location [list $margin $lower_y] -orientation MY
place_macro -macro_name [[lindex $staging_macros 1] getName] -location [list $margin $upper_y] -orientation R180

foreach inst [concat $channel_macros $inverse_macros $staging_macros] {
  $inst setPlacementStatus FIRM
}

source $::env(DESIGN_DIR)/channels.tcl
