# A placement that breaks the copy state rules for the floorplan check: the copy registers moved into
# the strip under the notch, east of the corner and outside their region
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set x [expr {round(240 * $dbu)}]
set y [expr {round(108 * $dbu)}]
foreach inst [$block getInsts] {
  if {[regexp {^u_inv_bank\.copy_(mask|exp|lmax)\[} [string map {\\ ""} [$inst getName]]]} {
    $inst setLocation $x $y
    set x [expr {$x + round(0.5 * $dbu)}]
    if {$x > round(345 * $dbu)} {
      set x [expr {round(240 * $dbu)}]
      set y [expr {$y + round(1.5 * $dbu)}]
    }
  }
}
