# Density limits off before legalization

set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 977 "Density limits taken out after global placement: $removed."
