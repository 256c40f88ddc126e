# Read-back of the LEF abstract with the technology LEF

source [file join [file dirname [info script]] handoff_common.tcl]

set views $::env(VIEWS_DIR)
set abstract $views/giu.lef
if {![file exists $abstract] || [file size $abstract] == 0} {
  fail "lef: $abstract is missing or empty"
}
read_lef $::env(TECH_LEF)
if {[catch {read_lef $abstract} message]} {
  fail "lef: $abstract does not read: $message"
}
set master [[ord::get_db] findMaster giu]
if {$master eq "NULL"} {
  fail "lef: no macro giu"
}
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

# Die and tracks of the routed layout, from the header of its DEF
set def [open $::env(ROUTED_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA (.*);} $line -> points]} {
    set die_points [regexp -all -inline {\d+} $points]
  }
  if {[regexp {^TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER M7 ;} $line -> m7_start m7_count m7_step]} {
    break
  }
}
close $def
if {![info exists die_points] || ![info exists m7_step]} {
  fail "lef: no DIEAREA or M7 tracks in $::env(ROUTED_DEF)"
}
set xs [lsort -integer -unique [lmap {x y} $die_points { set x }]]
set ys [lsort -integer -unique [lmap {x y} $die_points { set y }]]
if {[llength $xs] != 3 || [llength $ys] != 3} {
  fail "lef: the routed die is not an L: $die_points"
}
lassign $xs left notch_x right
lassign $ys bottom notch_y top
set outline [odb::orSet [odb::newSetFromRect $left $bottom $right $notch_y] \
  [odb::newSetFromRect $left $notch_y $notch_x $top]]
set notch [odb::newSetFromRect $notch_x $notch_y $right $top]
set outline_area [expr {[um [expr {$right - $left}]] * [um [expr {$notch_y - $bottom}]] \
  + [um [expr {$notch_x - $left}]] * [um [expr {$top - $notch_y}]]}]

# Class and size
if {![$master isBlock]} {
  fail "lef: giu is of class [$master getType], not BLOCK"
}
if {[$master getWidth] != $right || [$master getHeight] != $top} {
  fail "lef: giu is [um [$master getWidth]] x [um [$master getHeight]] um, the layout [um $right] x [um $top] um"
}
puts [format "lef: macro giu, class BLOCK, %.2f x %.2f um, L of %.1f um2 with the notch %.2f x %.2f um open" \
  [um $right] [um $top] $outline_area [um [expr {$right - $notch_x}]] [um [expr {$top - $notch_y}]]]

# Shapes on the edge of a set: inside it and touching its boundary
proc on_edge {box region} {
  set inside [odb::andSet [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $region]
  set covered 0
  foreach rect [odb::getRectangles $inside] {
    incr covered [expr {([$rect xMax] - [$rect xMin]) * ([$rect yMax] - [$rect yMin])}]
  }
  set area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  set grown [odb::bloatSet [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1]
  set outside [odb::subtractSet $grown $region]
  expr {$covered == $area && [llength [odb::getRectangles $outside]] > 0}
}

# Signal pins: one for every netlist port, on the edge of the L, on the layout's layer and place
set def_pins [dict create]
set def [open $::env(ROUTED_DEF)]
set in_pins 0
while {[gets $def line] >= 0} {
  if {[regexp {^PINS \d+} $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} {
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)\s+\+\s+NET} $line -> name]} {
    set pin_name $name
  }
  if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    set shape [list $layer $x1 $y1 $x2 $y2]
  }
  if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line -> x y] && [info exists shape]} {
    lassign $shape layer x1 y1 x2 y2
    dict set def_pins $pin_name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    unset shape
  }
}
close $def

set signal_pins 0
set by_layer [dict create]
set ports [netlist_ports $::env(NETLIST)]
foreach port $ports {
  lassign $port name direction
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "lef: port $name of the netlist has no pin"
  }
  if {[string tolower [$mterm getIoType]] ne $direction} {
    fail "lef: pin $name is [$mterm getIoType], the netlist has $direction"
  }
  set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  if {[llength $boxes] != 1} {
    fail "lef: pin $name has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {![on_edge $box $outline]} {
    fail "lef: pin $name on $layer does not lie on the edge of the L"
  }
  if {![dict exists $def_pins $name]} {
    fail "lef: pin $name is not in the routed DEF"
  }
  if {[dict get $def_pins $name] ne [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    fail "lef: pin $name is at $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax], the DEF has [dict get $def_pins $name]"
  }
  dict incr by_layer $layer
  incr signal_pins
}
set extra [expr {[llength [$master getMTerms]] - $signal_pins - 2}]
if {$extra != 0} {
  fail "lef: $extra pins more than the netlist's ports and the two supplies"
}
puts "lef: $signal_pins signal pins, one for every netlist port, on the edge of the L ([join [lmap {layer count} $by_layer { format "%s %d" $layer $count }] {, }])"

# Precoder pins in the order of the integration table, each at most one track past its offset from
# the notch's inner corner
set table [open $::env(PRECODER_PINS)]
set precoder 0
while {[gets $table line] >= 0} {
  if {![regexp {^(\d+),([^,]+),(\w+),([^,]+),(M\d),([\d.]+)$} $line -> index name direction edge layer offset]} {
    continue
  }
  set box [lindex [concat {*}[lmap mpin [[$master findMTerm $name] getMPins] { $mpin getGeometry }]] 0]
  set pitch [[$tech findLayer $layer] getPitch]
  if {[string match "*lower edge*" $edge]} {
    set along [expr {([$box xMin] + [$box xMax]) / 2 - $notch_x}]
    set at_edge [expr {[$box yMax] == $notch_y}]
  } else {
    set along [expr {([$box yMin] + [$box yMax]) / 2 - $notch_y}]
    set at_edge [expr {[$box xMax] == $notch_x}]
  }
  set past [expr {$along - round($offset * $dbu)}]
  if {!$at_edge || [[$box getTechLayer] getName] ne $layer || $past < 0 || $past >= $pitch} {
    fail "lef: precoder pin $name is [um $along] um along the notch on [[$box getTechLayer] getName], the table has $offset um on $layer"
  }
  incr precoder
}
close $table
set expected [llength [lsearch -all -glob [lmap port $ports { lindex $port 0 }] pc_*]]
if {$precoder != $expected} {
  fail "lef: $precoder precoder pins in the table, the netlist has $expected"
}
puts "lef: $precoder precoder pins in the table's order, each within one track of its offset"

# Supply pins on M9
foreach {net_name use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net_name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    fail "lef: no $use pin $net_name"
  }
  set straps 0
  set length 0.0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        fail "lef: $net_name has a shape on [[$box getTechLayer] getName]"
      }
      incr straps
      set length [expr {$length + [um [expr {[$box yMax] - [$box yMin]}]]}]
    }
  }
  if {!$straps} {
    fail "lef: $net_name has no M9 shape"
  }
  puts [format "lef: %s on M9, %d straps, %.0f um of strap" $net_name $straps $length]
}

# Obstructions
set closed [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set rect [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $closed $layer]} {
    set rect [odb::orSet [dict get $closed $layer] $rect]
  }
  dict set closed $layer $rect
}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {![dict exists $closed $layer_name]} {
    fail "lef: no obstruction on $layer_name"
  }
  set shapes [dict get $closed $layer_name]
  if {[llength [odb::getRectangles [odb::andSet $shapes $notch]]]} {
    fail "lef: the obstruction on $layer_name reaches into the notch"
  }
  set area 0.0
  foreach rect [odb::getRectangles $shapes] {
    set area [expr {$area + [um [expr {[$rect xMax] - [$rect xMin]}]] * [um [expr {[$rect yMax] - [$rect yMin]}]]}]
  }
  puts [format "lef: %s closed over %.1f um2, %.1f%% of the L" $layer_name $area [expr {100 * $area / $outline_area}]]
}
if {[dict exists $closed M9]} {
  fail "lef: M9 carries an obstruction"
}

# Reserved M7 tracks: every fourth, from the first, open over the whole L
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set open_tracks 0
for {set index 0} {$index < $m7_count} {incr index 4} {
  set x [expr {$m7_start + $index * $m7_step}]
  set wire [odb::newSetFromRect [expr {$x - $half_width}] $bottom [expr {$x + $half_width}] $top]
  if {[llength [odb::getRectangles [odb::andSet $wire [dict get $closed M7]]]]} {
    fail "lef: reserved M7 track at x = [um $x] um is closed"
  }
  incr open_tracks
}
puts [format "lef: %d reserved M7 tracks open, every fourth from x = %.3f um at a pitch of %.3f um" \
  $open_tracks [um $m7_start] [um [expr {4 * $m7_step}]]]
puts "HANDOFF PASS lef"
