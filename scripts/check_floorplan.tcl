# Floorplan and scan check of the placed giu against the flow's settings

read_db $::env(PLACED_ODB)
if {[info exists ::env(BREAK_FLOORPLAN)]} {
  source $::env(BREAK_FLOORPLAN)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set ::env(DESIGN_DIR) flow
source flow/geometry.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FLOORPLAN FAIL: $message"
  incr failures
}
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Settings of the flow
set config [open flow/config.mk]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
close $config
foreach name {GIU_UTILIZATION GIU_CORE_MARGIN GIU_CHANNEL_UM GIU_PAIR_GAP_UM GIU_STAGING_GAP_UM GIU_REPORT_PINS_UM
              GIU_CHANNEL_BAND_UM MACRO_PLACE_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER PRE_GLOBAL_PLACE_TCL
              PRE_DETAIL_PLACE_TCL PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PLACE_DENSITY GIU_NOTCH_STRIP_DENSITY
              GIU_STAGING_EAST_DENSITY GIU_INVERSE_WEST_DENSITY POST_GLOBAL_PLACE_TCL} {
  if {![info exists setting($name)]} {
    fail "flow/config.mk does not set $name"
    set setting($name) 0
  }
}
set ::env(GIU_CHANNEL_UM) $setting(GIU_CHANNEL_UM)
set ::env(GIU_PAIR_GAP_UM) $setting(GIU_PAIR_GAP_UM)

# Outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
lassign [notch_corner] notch_x notch_y
set notch_width [expr {$width - [um $notch_x]}]
set notch_height [expr {$height - [um $notch_y]}]
if {abs($width / $height - 1.5) > 0.01} {
  fail [format "die is %.2f times as wide as tall, not 1.5" [expr {$width / $height}]]
}
if {abs($notch_width / $width - 1.0 / 3) > 0.01 || abs($notch_height / $height - 0.5) > 0.01} {
  fail [format "notch is %.1f x %.1f um in a %.1f x %.1f um box" $notch_width $notch_height $width $height]
}
set margin $setting(GIU_CORE_MARGIN)
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $notch_width * $notch_height}]

# Utilization of the L
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set property [odb::dbDoubleProperty_find $block giu_synth_cell_area]
if {$property eq "NULL"} {
  fail "the database does not record the synthesized cell area that sized the outline"
} else {
  set starting [expr {100 * ([$property getValue] + $macro_area) / $core_area}]
  set target [expr {100 * $setting(GIU_UTILIZATION)}]
  puts [format "Starting utilization of the L: %.1f%% (target %.1f%%)" $starting $target]
  if {$starting > $target + 0.1 || $starting < $target - 2} {
    fail [format "starting utilization %.1f%% is not within two points under %.1f%%" $starting $target]
  }
}
set placed [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "Placed utilization of the L: %.1f%% (%.0f um2 of cells and taps, %.0f um2 of macros, %.0f um2 of core)" \
  $placed $cell_area $macro_area $core_area]
if {$placed > 70} {
  fail [format "placed utilization %.1f%% leaves too little room for the clock tree and repair" $placed]
}

# SLVT share
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells $share]
if {$share > 32} {
  fail [format "SLVT is %.1f%% of the cells, above 32%%" $share]
}

# Keep-outs
# Nothing of ours lies inside the notch: no cell, row, supply wire or pin.
proc in_notch {box} {
  global notch_x notch_y
  expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}
}
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} {
    fail "instance [$inst getName] lies in the notch"
  }
}
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    fail "row [$row getName] reaches into the notch"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[in_notch $wire]} {
        fail "a wire of [$net getName] lies in the notch"
        break
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {[in_notch $shape]} {
        fail "a wire of [$net getName] lies in the notch"
        break
      }
    }
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set closed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]
        && [$box xMin] - $notch_x <= 4 * [$layer getPitch] && [$box yMin] - $notch_y <= 4 * [$layer getPitch]} {
      set closed 1
    }
  }
  if {!$closed} {
    fail "layer [$layer getName] is not closed over the notch"
  }
}

# Pins by interface
source flow/precoder_order.tcl
set stack_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set stack_bottom [expr {min($stack_bottom, [[$inst getBBox] yMin])}]
  }
}
set inverse_west [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {inv} [$inst getName]]} {
    set inverse_west [expr {min($inverse_west, [[$inst getBBox] xMin])}]
  }
}
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName], not M9"
        }
      }
    }
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail "pin $name is not placed"
    continue
  }
  if {[in_notch $box]} {
    fail "pin $name lies inside the notch"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch -glob -- $name {
    rpt_* {
      # The placer puts a pin on the first track inside its region, so one M4 pitch is allowed.
      set region_top [expr {$stack_bottom - round($setting(GIU_STAGING_GAP_UM) * $dbu)}]
      set region_bottom [expr {$region_top - round($setting(GIU_REPORT_PINS_UM) * $dbu)}]
      set pitch [[$tech findLayer $setting(PIN_LAYER_HORIZONTAL)] getPitch]
      set side [expr {[$box xMin] == [$die xMin] && $y >= $region_bottom - $pitch && $y <= $region_top + $pitch}]
      set where "on the west edge in the 30 um that end 2 um below the staging stack"
    }
    pc_rsp_* {
      set side [expr {[$box yMax] == $notch_y && $x > $notch_x}]
      set where "on the notch's lower edge"
    }
    pc_req_* {
      set side [expr {[$box xMax] == $notch_x && $y > $notch_y}]
      set where "on the notch's vertical edge"
    }
    default {
      set side [expr {[$box yMin] == [$die yMin] && [$box xMax] < $inverse_west}]
      set where "on the south edge west of the inverse row"
    }
  }
  if {!$side} {
    fail "pin $name is not $where"
  }
}

# Precoder pin order
# Each precoder pin lies on the first track at or past its offset from the notch's inner corner.
foreach {edge names layer} [list lower $precoder_responses $setting(PIN_LAYER_VERTICAL) \
                                 vertical $precoder_requests $setting(PIN_LAYER_HORIZONTAL)] {
  set pitch [[$tech findLayer $layer] getPitch]
  set offset $precoder_first_offset
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [set box [pin_box $bterm]] eq ""} {
      fail "precoder pin $name is missing"
      continue
    }
    if {$edge eq "lower"} {
      set position [expr {([$box xMin] + [$box xMax]) / 2 - $notch_x}]
    } else {
      set position [expr {([$box yMin] + [$box yMax]) / 2 - $notch_y}]
    }
    set nominal [expr {round($offset * $dbu)}]
    if {$position < $nominal || $position >= $nominal + $pitch || [[$box getTechLayer] getName] ne $layer} {
      fail [format "precoder pin %s is at %.3f um on %s, not on the first %s track past %.3f um" \
        $name [um $position] [[$box getTechLayer] getName] $layer $offset]
    }
    set offset [expr {$offset + $precoder_pitch}]
  }
}

# Macro rows
# Pairs stand west to east; the west macro of a pair has its pins on its east side and the east
# macro on its west side, across a channel, with a narrow gap between pair backs.
proc pins_east {inst} {
  expr {[$inst getOrient] in {MY R180}}
}
proc row_of {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}
set core [$block getCoreArea]
foreach {row pattern master count} {channel chan fakeram_256x128 8 inverse inv fakeram_256x128 8} {
  set macros [row_of $pattern $master]
  if {[llength $macros] != $count} {
    fail "$row row has [llength $macros] macros, not $count"
    continue
  }
  set previous ""
  foreach {west east} $macros {
    if {![pins_east $west] || [pins_east $east]} {
      fail "$row pair [$west getName] and [$east getName] do not face each other ([$west getOrient], [$east getOrient])"
    }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {abs($channel - $setting(GIU_CHANNEL_UM)) > 1.0} {
      fail [format "$row pair channel is %.2f um, not %s" $channel $setting(GIU_CHANNEL_UM)]
    }
    if {$previous ne ""} {
      set gap [um [expr {[[$west getBBox] xMin] - [[$previous getBBox] xMax]}]]
      if {abs($gap - $setting(GIU_PAIR_GAP_UM)) > 0.5} {
        fail [format "$row pair backs stand %.2f um apart, not %s" $gap $setting(GIU_PAIR_GAP_UM)]
      }
    }
    set previous $east
  }
  if {$row eq "channel" && abs([[[lindex $macros 0] getBBox] yMax] - [$core yMax]) > $dbu} {
    fail "channel row is not on the north edge"
  }
  if {$row eq "inverse" && (abs([[[lindex $macros 0] getBBox] yMin] - [$core yMin]) > $dbu
                            || abs([[[lindex $macros end] getBBox] xMax] - [$core xMax]) > $dbu)} {
    fail "inverse row is not on the south edge flush east"
  }
}

# Staging stack
# The two files stand one above the other against the west edge, both with their pins on the east
# side, below the channel row's read band.
set staging [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]}}]]
if {[llength $staging] != 2} {
  fail "staging stack has [llength $staging] files, not 2"
} else {
  lassign $staging lower upper
  foreach inst $staging orient {MY R180} {
    if {![pins_east $inst]} {
      fail "staging file [$inst getName] has its pins on the west side ([$inst getOrient])"
    } elseif {[$inst getOrient] ne $orient} {
      fail "staging file [$inst getName] is turned [$inst getOrient], not $orient, so the shared enable pins do not meet"
    }
    if {[[$inst getBBox] xMin] != [$core xMin]} {
      fail [format "staging file %s stands %.2f um off the core's west edge" [$inst getName] \
        [um [expr {[[$inst getBBox] xMin] - [$core xMin]}]]]
    }
  }
  set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  if {abs($gap - $setting(GIU_STAGING_GAP_UM)) > 0.5} {
    fail [format "staging files stand %.2f um apart, not %s" $gap $setting(GIU_STAGING_GAP_UM)]
  }
  set band_bottom [expr {[[[lindex [row_of chan fakeram_256x128] 0] getBBox] yMin]
    - round(([lindex $setting(MACRO_PLACE_HALO) 1] + $setting(GIU_CHANNEL_BAND_UM)) * $dbu)}]
  # The macro placer snaps the files by up to half a row, so the stack may reach 0.1 um into the halo.
  set halo [expr {round([lindex $setting(MACRO_PLACE_HALO) 1] * $dbu)}]
  set top_gap [expr {$band_bottom - [[$upper getBBox] yMax]}]
  if {$top_gap < $halo - round(0.1 * $dbu) || $top_gap > $halo + round(0.1 * $dbu)} {
    fail [format "staging stack ends %.3f um below the channel row's read band, not one halo of %.1f um" \
      [um $top_gap] [um $halo]]
  }
}

# Copy state and density limits
# The copy registers stand in their region west of the notch's inner corner, between the two read
# bands. The strip under the notch east of the corner, the corner east of the staging stack and the
# stretch west of the inverse read band hold no more cells than their limits of global placement
# allow. Repair and legalization after it may add up to two points.
proc region_box {name} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
    fail "the floorplan has no region $name with one box"
    return ""
  }
  return [lindex [$region getBoundaries] 0]
}
proc cell_share {x0 y0 x1 y1} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}
}
set copy_box [region_box copy_state]
set inverse_band [region_box inverse_read]
set channel_band [region_box channel_read]
set staging_strip [region_box staging]
set core_notch_x [expr {$notch_x - round($margin * $dbu)}]
set core_notch_y [expr {$notch_y - round($margin * $dbu)}]
if {$copy_box ne "" && $inverse_band ne "" && $channel_band ne ""} {
  if {[$copy_box xMax] > $core_notch_x || [$copy_box yMin] < [$inverse_band yMax] || [$copy_box yMax] > [$channel_band yMin]} {
    fail [format "copy state region (%.2f %.2f) (%.2f %.2f) is not west of the notch corner between the read bands" \
      [um [$copy_box xMin]] [um [$copy_box yMin]] [um [$copy_box xMax]] [um [$copy_box yMax]]]
  }
  set outside 0
  set copy_registers 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_inv_bank\.copy_(mask|exp|lmax)\[} [string map {\\ ""} [$inst getName]]]} {
      continue
    }
    incr copy_registers
    set box [$inst getBBox]
    if {[$box xMin] < [$copy_box xMin] || [$box xMax] > [$copy_box xMax] || [$box yMin] < [$copy_box yMin]
        || [$box yMax] > [$copy_box yMax]} {
      incr outside
      if {$outside <= 3} {
        fail [format "copy register %s at (%.2f %.2f) lies outside the copy state region" [$inst getName] \
          [um [$box xMin]] [um [$box yMin]]]
      }
    }
  }
  puts "Copy registers: $copy_registers, outside their region: $outside"
  if {$copy_registers == 0} {
    fail "no copy registers found"
  }
}
if {$inverse_band ne ""} {
  set strip_share [cell_share $notch_x [$inverse_band yMax] [$core xMax] $core_notch_y]
  set strip_limit [expr {$setting(GIU_NOTCH_STRIP_DENSITY) * $setting(PLACE_DENSITY) + 2}]
  puts [format "Strip under the notch: cells on %.1f%% (limit %.1f%%)" $strip_share $strip_limit]
  if {$strip_share > $strip_limit} {
    fail [format "strip under the notch is %.1f%% cells, above %.1f%%" $strip_share $strip_limit]
  }
}
if {$staging_strip ne "" && $channel_band ne "" && [llength $staging] == 2} {
  set second_channel [[[lindex [row_of chan fakeram_256x128] 2] getBBox] xMax]
  set east_share [cell_share [$staging_strip xMax] [[$upper getBBox] yMin] $second_channel [$channel_band yMin]]
  set east_limit [expr {$setting(GIU_STAGING_EAST_DENSITY) * $setting(PLACE_DENSITY) + 2}]
  puts [format "East of the staging stack: cells on %.1f%% (limit %.1f%%)" $east_share $east_limit]
  if {$east_share > $east_limit} {
    fail [format "corner east of the staging stack is %.1f%% cells, above %.1f%%" $east_share $east_limit]
  }
}
if {$inverse_band ne ""} {
  set inverse_row [row_of inv fakeram_256x128]
  set pair_width [expr {[[[lindex $inverse_row 1] getBBox] xMax] - [[[lindex $inverse_row 0] getBBox] xMin]}]
  set west_share [cell_share [expr {[[[lindex $inverse_row 0] getBBox] xMin] - $pair_width}] [$inverse_band yMin] \
    [$inverse_band xMin] [$inverse_band yMax]]
  set west_limit [expr {$setting(GIU_INVERSE_WEST_DENSITY) * $setting(PLACE_DENSITY) + 2}]
  puts [format "West of the inverse read band: cells on %.1f%% (limit %.1f%%)" $west_share $west_limit]
  if {$west_share > $west_limit} {
    fail [format "stretch west of the inverse read band is %.1f%% cells, above %.1f%%" $west_share $west_limit]
  }
}
if {![string match *global_place.tcl $setting(PRE_GLOBAL_PLACE_TCL)] || ![string match *global_place_end.tcl $setting(POST_GLOBAL_PLACE_TCL)]} {
  fail "global placement does not set and release the density limits"
}

# Routing layers and supply straps
# Rails lie on M1 and M2 and straps on M8 and M9. The small patches of the via stacks are allowed on
# the layers between, but none may touch a reserved M7 track.
if {$setting(MAX_ROUTING_LAYER) ne "M7" || $setting(MIN_ROUTING_LAYER) ni {M1 M2}} {
  fail "signal routing is set to $setting(MIN_ROUTING_LAYER)-$setting(MAX_ROUTING_LAYER), not within M1-M7"
}
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved_x {}
for {set index 0} {$index < [llength $tracks]} {incr index 4} {
  lappend reserved_x [lindex $tracks $index]
}
set first_reserved [lindex $reserved_x 0]
set reserved_period [expr {[lindex $reserved_x 1] - $first_reserved}]
proc on_reserved_track {box} {
  global first_reserved reserved_period half_width
  set index [expr {round(double([$box xMin] + [$box xMax]) / 2 - $first_reserved) / $reserved_period}]
  set x [expr {$first_reserved + round($index) * $reserved_period}]
  expr {[$box xMin] < $x + $half_width && [$box xMax] > $x - $half_width}
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    if {[$net getWire] ne "NULL"} {
      foreach shape [[$net getWire] getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
          fail "signal net [$net getName] has a wire on [[$shape getTechLayer] getName]"
          break
        }
      }
    }
    continue
  }
  set faults 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set type [$wire getWireShapeType]
      set patch [expr {$type eq "DRCFILL" && [$wire dx] < $dbu && [$wire dy] < $dbu}]
      if {$type eq "FOLLOWPIN" && $layer in {M1 M2}} {
        continue
      }
      if {!$patch && $layer ni {M8 M9}} {
        incr faults
        if {$faults <= 3} {
          fail "supply net [$net getName] has a $type shape on $layer"
        }
      }
      if {$layer eq "M7" && [on_reserved_track $wire]} {
        incr faults
        if {$faults <= 3} {
          fail "supply net [$net getName] has metal on a reserved M7 track at x [um [$wire xMin]]"
        }
      }
    }
  }
}

# Reserved M7 tracks
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box dx] == [$m7 getWidth]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] [$box dy]
  }
}
set missing 0
foreach x $reserved_x {
  set length [expr {$x < $notch_x ? [$die dy] : $notch_y}]
  if {![dict exists $blocked $x] || [dict get $blocked $x] < $length} {
    incr missing
  }
}
puts "Reserved M7 tracks: [dict size $blocked] blocked, $missing missing"
if {$missing} {
  fail "$missing reserved M7 tracks are not blocked over the whole L"
}

# Padding
# Every cell with six or more signal pins has a free site on each side in its row.
foreach hook {PRE_GLOBAL_PLACE_TCL PRE_DETAIL_PLACE_TCL} {
  set script [string map {$(DESIGN_DIR) flow} $setting($hook)]
  if {![string match *padding.tcl $script] && !([file exists $script]
      && [regexp {source [^\n]*padding\.tcl} [read [set channel [open $script]]][close $channel]])} {
    fail "$hook does not apply the padding"
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set by_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [expr {$signal_pins >= 6}] [$inst getName]]
}
set padded 0
set crowded 0
dict for {y cells} $by_row {
  set cells [lsort -integer -index 0 $cells]
  for {set index 0} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] left right needs name
    if {!$needs} {
      continue
    }
    incr padded
    if {$index > 0 && $left - [lindex $cells $index-1 1] < $site_width} {
      incr crowded
      if {$crowded <= 5} {
        fail "$name has no free site on its left"
      }
    }
    if {$index < [llength $cells] - 1 && [lindex $cells $index+1 0] - $right < $site_width} {
      incr crowded
      if {$crowded <= 5} {
        fail "$name has no free site on its right"
      }
    }
  }
}
puts "Padded cells: $padded, without their free site: $crowded"

# Scan chains
# Each chain is traced from scan_in through the scan inputs to scan_out, across buffers that
# repair may have added.
proc chain_sinks {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$depth < 16 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [output_net $inst]
      if {$output ne ""} {
        lappend found {*}[chain_sinks $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set end ""
  for {set step 0} {$step < 100000} {incr step} {
    set next [chain_sinks $net 0]
    if {[llength $next] != 1} {
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    incr length
    set net [output_net $object]
    if {$net eq ""} {
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\] (stopped after $length flops)"
  }
  lappend lengths $length
}
if {[llength $lengths] == 8} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "Scan chains: $lengths"
  if {$longest - $shortest > 1} {
    fail "chains differ by [expr {$longest - $shortest}] flops"
  }
}

if {$failures} {
  puts "FLOORPLAN FAIL: $failures problems"
  exit 1
}
puts "Floorplan check passed."
