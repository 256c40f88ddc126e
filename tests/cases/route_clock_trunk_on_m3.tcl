# A clock trunk with a 10 um wire on M3, as if the router had left the clock layers
set block [ord::get_db_block]
set net [[$block findBTerm clk] getNet]
set x [[[lindex [$net getBTerms] 0] getBBox] xCenter]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[[ord::get_db] getTech] findLayer M3] ROUTED
$encoder addPoint $x 20000
$encoder addPoint $x 30000
$encoder end
