# A signal wire along the first reserved M7 track
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set x [lindex [[$block findTrackGrid $m7] getGridX] 0]
set net [odb::dbNet_create $block stray_m7]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $m7 ROUTED
$encoder addPoint $x 20000
$encoder addPoint $x 40000
$encoder end
