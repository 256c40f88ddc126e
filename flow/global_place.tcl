# Padding and density limits of global placement

source $::env(DESIGN_DIR)/padding.tcl

set block [ord::get_db_block]
source $::env(DESIGN_DIR)/geometry.tcl
lassign [notch_corner] notch_x notch_y

# Box of a placement region of the floorplan
proc region_box {name} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region eq "NULL"} {
    utl::error FLW 975 "The floorplan has no region $name."
  }
  set box [lindex [$region getBoundaries] 0]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Macros of one master whose names match a pattern, west to east
proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# The placer reads a limit as the share of the box that it may fill to its target density, so 25
# leaves about a sixth of the box in cells. Legalization would take the same blockage for a full one
# and clear the box, so global_place_end.tcl takes the limits out again before it.
proc limit_density {name box percent} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box_um [lmap value $box {expr {double($value) / $dbu}}]
  create_blockage -region $box_um -max_density $percent
  utl::info FLW 976 [format "Density limit %s: %s%% over (%.2f %.2f) (%.2f %.2f) um." $name $percent {*}$box_um]
}

# Strip under the notch
# East of the notch's inner corner, between the inverse read band and the notch, only the precoder
# response path belongs. Any other cell there is wired to the west across the corner, where the strap
# column leaves few horizontal tracks.
set band_top [lindex [region_box inverse_read] 3]
set core_notch_y [expr {$notch_y - round($::env(GIU_CORE_MARGIN) * [$block getDbUnitsPerMicron])}]
limit_density notch_strip [list $notch_x $band_top [[$block getCoreArea] xMax] $core_notch_y] \
  $::env(GIU_NOTCH_STRIP_DENSITY)

# East of the staging stack
# The corner between the upper staging file and the channel row's read band is the west end of the
# lower arm's upper half. Every wire of its cells leaves eastward, as do the staging read data, so at
# the same cell density it carried 20 to 40% more horizontal wires than the core further east.
set upper_file_bottom [tcl::mathfunc::max {*}[lmap file [macros_of fakeregfile_128x64 {^u_staging\.}] {
  [$file getBBox] yMin }]]
set second_channel [[[lindex [macros_of fakeram_256x128 {^u_chan_bank\.}] 2] getBBox] xMax]
limit_density staging_east [list [lindex [region_box staging] 2] $upper_file_bottom $second_channel \
  [lindex [region_box channel_read] 1]] $::env(GIU_STAGING_EAST_DENSITY)

# West of the inverse read band
# The inverse read data leave the band westward at its own height, toward the lanes and the vector
# registers, through the reduce and vector logic over the row's first pair and beyond its west end.
# With the core's cell density there this stretch carried the most horizontal wires of the lower arm
# (28 a micron against 19 to 22 elsewhere), and the overflow left by the other limits lay in it.
set band [region_box inverse_read]
set inverse_macros [macros_of fakeram_256x128 {^u_inv_bank\.}]
set pair_width [expr {[[[lindex $inverse_macros 1] getBBox] xMax] - [[[lindex $inverse_macros 0] getBBox] xMin]}]
set corridor_west [expr {[[[lindex $inverse_macros 0] getBBox] xMin] - $pair_width}]
limit_density inverse_west [list $corridor_west [lindex $band 1] [lindex $band 0] [lindex $band 3]] \
  $::env(GIU_INVERSE_WEST_DENSITY)
