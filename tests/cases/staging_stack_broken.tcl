# A broken staging stack for the floorplan check: the files' orientations swapped, the stack raised
# to the read band, and one report pin moved beside the stack and one far below it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lower [$block findInst u_staging.u_low.u_macro]
set upper [$block findInst u_staging.u_high.u_macro]
foreach inst [list $lower $upper] orient {R180 MY} {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x [expr {$y + round(1.9 * $dbu)}]
}
foreach name {rpt_data[0] rpt_data[1]} y {66.9 34.2} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set height [expr {[$box yMax] - [$box yMin]}]
    set bottom [expr {round($y * $dbu) - $height / 2}]
    set xmin [$box xMin]
    set xmax [$box xMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $xmin $bottom $xmax [expr {$bottom + $height}]
  }
}
