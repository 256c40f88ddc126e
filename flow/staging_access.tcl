# Pin access of the staging register files
# The register file's abstract starts its M4 supply stripes 0.048 um from the pin edge, so 0.024 um
# past the pins, and its M4 obstruction only at 0.1 um. Entered by a via from M5, a pin gets an M4
# pad and a minimum-area patch that reach into that band, within the 0.072 um that M4 asks next to
# the 0.096 um stripes, and onto the stripes themselves. V4 is therefore blocked over the pins and
# the band, so that every pin is entered on M4 from the channel and its wire ends on the pin.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set pin_layer [$tech findLayer $::env(PIN_LAYER_HORIZONTAL)]
set cut_layer [$pin_layer getUpperLayer]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeregfile_128x64"} {
    continue
  }

  # Pin edge and obstruction start in the master's frame
  set pin_left [$master getWidth]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $pin_layer} {
          set pin_left [expr {min($pin_left, [$box xMin])}]
        }
      }
    }
  }
  set obstruction_left [$master getWidth]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $pin_layer} {
      set obstruction_left [expr {min($obstruction_left, [$box xMin])}]
    }
  }
  if {$pin_left >= $obstruction_left} {
    utl::error FLW 972 "[$inst getName]: its M4 pins do not lie west of its M4 obstruction."
  }

  # Blockage in the design's frame
  set band [odb::Rect]
  $band init $pin_left 0 $obstruction_left [$master getHeight]
  [$inst getTransform] apply $band
  odb::dbObstruction_create $block $cut_layer [$band xMin] [$band yMin] [$band xMax] [$band yMax]
  utl::info FLW 973 [format "%s: %s blocked at x %.3f to %.3f um over its pins." [$inst getName] \
    [$cut_layer getName] [expr {double([$band xMin]) / $dbu}] [expr {double([$band xMax]) / $dbu}]]
}
