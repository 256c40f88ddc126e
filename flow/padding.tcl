# One site of padding on each side of every standard cell with six or more signal pins

set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 6} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
utl::info FLW 940 "Padding on [llength $padded] masters with six or more signal pins."
