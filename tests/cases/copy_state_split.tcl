# A placement that breaks the copy state and density rules for the floorplan check: the copy
# registers moved into the strip under the notch, east of the corner and outside their region, and
# 900 vector registers packed into the corner east of the staging stack and 900 more west of the
# inverse read band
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

set registers {}
foreach inst [$block getInsts] {
  if {[llength $registers] == 1800} {
    break
  }
  lassign [$inst getLocation] x y
  if {[regexp {^u_core\.u_vector\.} [$inst getName]] && [[$inst getMaster] isSequential]
      && !($x < round(75 * $dbu) && $y > round(100 * $dbu) && $y < round(137 * $dbu))
      && !($x > round(78 * $dbu) && $x < round(188 * $dbu) && $y > round(87 * $dbu) && $y < round(108 * $dbu))} {
    lappend registers $inst
  }
}
foreach first {0 900} box {{20 102 70 135} {85 88 185 106}} {
  lassign $box x0 y0 x1 y1
  set x $x0
  set y $y0
  foreach inst [lrange $registers $first [expr {$first + 899}]] {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set x [expr {$x + 1.0}]
    if {$x > $x1} {
      set x $x0
      set y [expr {$y + ($y1 - $y0) * 50.0 / 900}]
    }
  }
}
