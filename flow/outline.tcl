# L outline of giu, sized from the synthesized cell area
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

# Smallest L that holds the cells at the target utilization and a macro row in each arm
set needed_area [expr {($cell_area + $macro_area) / $utilization}]
set rows 4
while {1} {
  incr rows 4
  set height [expr {$rows * $row_height}]
  set width [expr {round(1.5 * $height / $site_width) * $site_width}]
  set notch_width [expr {round($width / 3.0 / $site_width) * $site_width}]
  set notch_height [expr {$height / 2.0}]
  set core_l_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $notch_width * $notch_height}]
  set arm_length [expr {$width - $notch_width - 2 * $margin - $notch_clearance}]
  if {$core_l_area >= $needed_area && $arm_length >= $row_length} {
    break
  }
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
