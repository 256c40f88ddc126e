# LEF abstract of the routed giu

read_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
source $::env(DESIGN_DIR)/geometry.tcl

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc rect_line {rect} {
  format "        RECT %s %s %s %s ;" [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]
}

# Outline
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
lassign [notch_corner] notch_x notch_y
set outline [odb::orSet [odb::newSetFromRect 0 0 $width $notch_y] [odb::newSetFromRect 0 $notch_y $notch_x $height]]

set lef [open $::env(VIEWS_DIR)/giu.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO giu"
puts $lef "    CLASS BLOCK ;"
puts $lef "    ORIGIN 0 0 ;"
puts $lef "    FOREIGN giu 0 0 ;"
puts $lef "    SIZE [um $width] BY [um $height] ;"
puts $lef "    SYMMETRY X ;"

# Signal pins, with a keep-out of one track pitch around each in the obstruction of its layer
set keep_out [dict create]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set use [expr {[$bterm getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
  puts $lef "    PIN $name"
  puts $lef "        DIRECTION [$bterm getIoType] ;"
  puts $lef "        USE $use ;"
  puts $lef "        PORT"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      puts $lef "        LAYER [$layer getName] ;"
      puts $lef [rect_line $box]
      set pitch [$layer getPitch]
      set clearance [odb::newSetFromRect [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
        [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
      if {[dict exists $keep_out [$layer getName]]} {
        set clearance [odb::orSet [dict get $keep_out [$layer getName]] $clearance]
      }
      dict set keep_out [$layer getName] $clearance
    }
  }
  puts $lef "        END"
  puts $lef "    END $name"
}

# Supply pins
# The M9 straps are the supply pins. The via stacks below them stay inside the obstructions.
set m9 [$tech findLayer M9]
foreach {net_name use} {VDD POWER VSS GROUND} {
  puts $lef "    PIN $net_name"
  puts $lef "        DIRECTION INOUT ;"
  puts $lef "        USE $use ;"
  puts $lef "        PORT"
  puts $lef "        LAYER M9 ;"
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
        puts $lef [rect_line $shape]
      }
    }
  }
  puts $lef "        END"
  puts $lef "    END $net_name"
}

# Reserved M7 tracks
# Every fourth M7 track, counted from the first, is left open for chip nets, with the layer's spacing
# on either side of a wire on it. The tracks between are closed.
set m7 [$tech findLayer M7]
set channel_half_width [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set channels [odb::newSetFromRect 0 0 0 0]
for {set index 0} {$index < [llength $m7_tracks]} {incr index 4} {
  set x [lindex $m7_tracks $index]
  set channels [odb::orSet $channels \
    [odb::newSetFromRect [expr {$x - $channel_half_width}] 0 [expr {$x + $channel_half_width}] $height]]
}

# Obstructions
# Every routing layer up to M8 is closed over the L, apart from the pins and the reserved M7
# tracks. M9 carries the supply pins alone. The notch is left open on every layer.
puts $lef "    OBS"
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8} {
  set closed $outline
  if {[dict exists $keep_out $layer_name]} {
    set closed [odb::subtractSet $closed [dict get $keep_out $layer_name]]
  }
  if {$layer_name eq "M7"} {
    set closed [odb::subtractSet $closed $channels]
  }
  puts $lef "        LAYER $layer_name ;"
  foreach rect [odb::getRectangles $closed] {
    puts $lef [rect_line $rect]
  }
}
puts $lef "    END"
puts $lef "END giu"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
