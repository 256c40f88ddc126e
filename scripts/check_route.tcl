# Checks of the routed layout: clock trunks on M5 and M6, reserved M7 tracks, padding

set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_sdc constraints/giu_func.sdc

# A broken copy for the failing cases
if {[info exists ::env(BREAK_ROUTE)]} {
  source $::env(BREAK_ROUTE)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc fail {check message} {
  puts "ROUTE FAIL $check: $message"
  incr ::failures
}

proc um {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Every wire segment and via of a net, as {layer xMin yMin xMax yMax is_via}, one entry per layer
# that a via covers
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 1]
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] 0]
    }
  }
  return $shapes
}

# Clock trunks
# A trunk is a net of the clock network that reaches no register or memory clock pin. The walk starts
# at the clock ports and passes every buffer, inverter, clock gate and the clock mux. Each wire
# segment of a trunk must lie on M5 or M6. Vias down to the pins of the tree's cells are allowed,
# and so are the pieces of metal on a lower layer within 0.2 um of one of the net's pins, where the
# router joins a via stack to the pin.
set trunk_layers {M5 M6}
set pin_reach [expr {round(0.2 * $dbu)}]
source [file join [file dirname [info script]] clock_network.tcl]
set trunks {}
dict for {net kind} [clock_network [register_clock_pins]] {
  if {$kind eq "trunk"} {
    lappend trunks $net
  }
}

set trunk_length 0
set off_layer 0
foreach net $trunks {
  if {[$net getWire] eq "NULL"} {
    fail clock "trunk [$net getName] has no routed wire"
    continue
  }
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    lappend pin_boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pin_boxes [$bterm getBBox]
  }
  foreach shape [net_shapes $net] {
    lassign $shape layer x0 y0 x1 y1 is_via
    if {$is_via} {
      continue
    }
    if {$layer in $trunk_layers} {
      incr trunk_length [expr {max($x1 - $x0, $y1 - $y0)}]
      continue
    }
    set near_pin 0
    foreach box $pin_boxes {
      if {$x0 >= [$box xMin] - $pin_reach && $x1 <= [$box xMax] + $pin_reach &&
          $y0 >= [$box yMin] - $pin_reach && $y1 <= [$box yMax] + $pin_reach} {
        set near_pin 1
        break
      }
    }
    if {!$near_pin} {
      incr off_layer
      fail clock "trunk [$net getName] has a wire on $layer at ([um $x0] [um $y0]) ([um $x1] [um $y1])"
    }
  }
}
puts "clock trunks: [llength $trunks] nets, [um $trunk_length] um on [join $trunk_layers { and }],\
  $off_layer wires off those layers"

# Reserved M7 tracks
# Every fourth M7 track from the first belongs to the chip. No wire, via pad or supply shape of the
# block may overlap the band of wire width along such a track.
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index 4} {
  lappend reserved [lindex $tracks $index]
}

proc on_reserved_track {x0 x1} {
  global reserved half_width
  set index [lsearch -sorted -integer -bisect $reserved [expr {$x1 + $half_width - 1}]]
  if {$index < 0} {
    return ""
  }
  set track [lindex $reserved $index]
  if {$x0 < $track + $half_width && $x1 > $track - $half_width} {
    return $track
  }
  return ""
}

set m7_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set boxes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
        foreach part $boxes {
          if {[[$part getTechLayer] getName] ne "M7"} {
            continue
          }
          incr m7_shapes
          set track [on_reserved_track [$part xMin] [$part xMax]]
          if {$track ne ""} {
            fail track "supply net [$net getName] has metal on the reserved track at x [um $track]"
          }
        }
      }
    }
  }
  foreach shape [net_shapes $net] {
    lassign $shape layer x0 y0 x1 y1 is_via
    if {$layer ne "M7"} {
      continue
    }
    incr m7_shapes
    set track [on_reserved_track $x0 $x1]
    if {$track ne ""} {
      set kind [expr {$is_via ? "via" : "wire"}]
      fail track "net [$net getName] has a $kind on the reserved track at x [um $track], y [um $y0] to [um $y1]"
    }
  }
}
puts "reserved tracks: [llength $reserved] of [llength $tracks] M7 tracks, $m7_shapes M7 shapes checked"

# Padding
# Every standard cell with six or more signal pins keeps one free site on each side. Only filler and
# decap cells, which are placed after routing, may stand in that site.
set padded_masters {}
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
      dict set padded_masters $master 1
    }
  }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set padded_count 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x0 x1 inst
    if {![dict exists $padded_masters [$inst getMaster]]} {
      continue
    }
    incr padded_count
    if {$index > 0} {
      lassign [lindex $cells [expr {$index - 1}]] left_x0 left_x1 left
      if {$left_x1 > $x0 - $site_width} {
        fail padding "[$inst getName] has [$left getName] in its left site at ([um $x0] [um $y])"
      }
    }
    if {$index < $count - 1} {
      lassign [lindex $cells [expr {$index + 1}]] right_x0 right_x1 right
      if {$right_x0 < $x1 + $site_width} {
        fail padding "[$inst getName] has [$right getName] in its right site at ([um $x1] [um $y])"
      }
    }
  }
}
puts "padding: $padded_count cells of [dict size $padded_masters] padded masters checked"

if {$failures} {
  puts "ROUTE FAIL: $failures problems"
  exit 1
}
puts "Route checks passed: clock trunks, reserved tracks and padding."
