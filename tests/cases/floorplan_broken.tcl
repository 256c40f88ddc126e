# A broken placement for the floorplan check: one inverse macro turned with its pins to the west
# edge of its pair, the upper staging file turned with its pins to the west edge, and one standard
# cell moved into the notch
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {inv} [$inst getName]] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

set staging [$block findInst u_staging.u_high.u_macro]
$staging setPlacementStatus PLACED
$staging setOrient R0

set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$die xMax] - 10000}] [expr {[$die yMax] - 10000}]
    break
  }
}
