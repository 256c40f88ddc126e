# Outline and macro-row geometry shared by the floorplan scripts

# Length of one macro row in um: four mirrored pairs of 256x128 macros, with a pin channel inside
# each pair and a small gap between pair backs
proc bank_row_length {} {
  set master [[ord::get_db] findMaster fakeram_256x128]
  if {$master eq "NULL"} {
    utl::error FLW 910 "The fakeram_256x128 master is not loaded."
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {8.0 * [$master getWidth] / $dbu + 4 * $::env(GIU_CHANNEL_UM) + 3 * $::env(GIU_PAIR_GAP_UM)}
}

# Inner corner of the precoder's notch in database units, from the die polygon
proc notch_corner {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set corner_x [$die xMax]
  set corner_y [$die yMax]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax]} {
      set corner_x $x
    }
    if {$y > [$die yMin] && $y < [$die yMax]} {
      set corner_y $y
    }
  }
  if {$corner_x == [$die xMax] || $corner_y == [$die yMax]} {
    utl::error FLW 911 "The die is not an L, so it has no notch for the precoder."
  }
  list $corner_x $corner_y
}

# Staging stack against the west edge, below the channel row's read band: the lower file's and the
# upper file's y and the stack's top, in um
proc staging_stack {} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bank_height [expr {double([[$db findMaster fakeram_256x128] getHeight]) / $dbu}]
  set file_height [expr {double([[$db findMaster fakeregfile_128x64] getHeight]) / $dbu}]
  set height [expr {double([[[ord::get_db_block] getDieArea] yMax]) / $dbu}]
  set halo [lindex $::env(MACRO_PLACE_HALO) 1]
  set channel_row_y [expr {$height - $::env(GIU_CORE_MARGIN) - $bank_height - 0.048}]
  set top [expr {$channel_row_y - $halo - $::env(GIU_CHANNEL_BAND_UM) - $halo}]
  set upper [expr {$top - $file_height}]
  list [expr {$upper - $::env(GIU_STAGING_GAP_UM) - $file_height}] $upper $top
}
