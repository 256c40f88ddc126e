# A padded cell with a neighbour moved up against its right side
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isFiller] && [string match AO332* [$master getName]]} {
    set padded $inst
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match INVx1_* [[$inst getMaster] getName]]} {
    set neighbour $inst
    break
  }
}
set box [$padded getBBox]
$neighbour setOrient [$padded getOrient]
$neighbour setLocation [$box xMax] [$box yMin]
