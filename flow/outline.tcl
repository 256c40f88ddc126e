# L outline of giu
# The box is 1.5 times as wide as tall, and its upper-right corner (a third of the width by half the
# height) is left to the precoder. The die is that L, and the core is the L set in by the margin.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin $::env(GIU_CORE_MARGIN)
set utilization $::env(GIU_UTILIZATION)

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
source $::env(DESIGN_DIR)/geometry.tcl
set row_length [bank_row_length]
set notch_clearance [lindex $::env(MACRO_PLACE_HALO) 0]

# Fixed outline
# The size was derived once from the frozen netlist (see the plan's floorplan section) and is now held,
# so that a netlist change cannot grow the die by a row step. A netlist that no longer fits is an error.
set width $::env(GIU_DIE_WIDTH_UM)
set height $::env(GIU_DIE_HEIGHT_UM)
foreach {size step name} [list $width $site_width width $height [expr {2 * $row_height}] height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    utl::error FLW 906 "The die $name of $size um is not a multiple of $step um."
  }
}
set notch_width [expr {round($width / 3.0 / $site_width) * $site_width}]
set notch_height [expr {$height / 2.0}]
set core_l_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $notch_width * $notch_height}]
set arm_length [expr {$width - $notch_width - 2 * $margin - $notch_clearance}]
if {$arm_length < $row_length} {
  utl::error FLW 907 [format "The upper arm of %.2f um cannot hold a macro row of %.2f um." $arm_length $row_length]
}
set starting [expr {($cell_area + $macro_area) / $core_l_area}]
if {$starting > $utilization + 0.001} {
  utl::error FLW 905 [format "The netlist needs %.1f%% of the fixed L, above the %.0f%% target." \
    [expr {100 * $starting}] [expr {100 * $utilization}]]
}

set notch_x [expr {$width - $notch_width}]
set notch_y [expr {$height - $notch_height}]
set ::env(DIE_AREA) [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set ::env(CORE_AREA) [list $margin $margin \
  [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$height - $margin}] \
  $margin [expr {$height - $margin}]]

utl::info FLW 902 [format "L outline %.3f x %.3f um, notch %.3f x %.3f um, cells %.1f um2, macros %.1f um2, starting utilization %.1f%%" \
  $width $height $notch_width $notch_height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]]

# Keep the sizing in the database for the floorplan check
odb::dbDoubleProperty_create $block giu_synth_cell_area $cell_area
odb::dbDoubleProperty_create $block giu_utilization_target $utilization
