# Pins of giu by interface

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
source $::env(DESIGN_DIR)/geometry.tcl
source $::env(PRECODER_ORDER_TCL)

set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
lassign [notch_corner] notch_x notch_y
set notch_x [expr {double($notch_x) / $dbu}]
set notch_y [expr {double($notch_y) / $dbu}]

# First track of a layer's grid at or past a coordinate, in um
proc track_at_or_past {layer coordinate vertical} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($coordinate * $dbu)}]
  foreach track $tracks {
    if {$track >= $target} {
      return [expr {double($track) / $dbu}]
    }
  }
  utl::error FLW 920 "No $layer track at or past $coordinate um."
}

# Precoder responses on the notch's lower edge
# Vertical pins reach down from the edge into the lower arm, above the inverse row.
set offset $precoder_first_offset
foreach pin $precoder_responses {
  set x [track_at_or_past $::env(PIN_LAYER_VERTICAL) [expr {$notch_x + $offset}] 1]
  place_pin -pin_name $pin -layer $::env(PIN_LAYER_VERTICAL) -location [list $x [expr {$notch_y - 0.1}]] -pin_size {0.024 0.2}
  set offset [expr {$offset + $precoder_pitch}]
}

# Precoder requests on the notch's vertical edge
set offset $precoder_first_offset
foreach pin $precoder_requests {
  set y [track_at_or_past $::env(PIN_LAYER_HORIZONTAL) [expr {$notch_y + $offset}] 0]
  place_pin -pin_name $pin -layer $::env(PIN_LAYER_HORIZONTAL) -location [list [expr {$notch_x - 0.1}] $y] -pin_size {0.2 0.024}
  set offset [expr {$offset + $precoder_pitch}]
}

# Reports on the west edge just below the staging stack, so that their wires reach the report
# registers east of the stack without crossing it
set stack_bottom [lindex [staging_stack] 0]
set report_top [expr {$stack_bottom - $::env(GIU_STAGING_GAP_UM)}]
set_io_pin_constraint -pin_names {rpt_*} -region left:[expr {$report_top - $::env(GIU_REPORT_PINS_UM)}]-$report_top

# APB, status, test, clocks and resets on the south edge, west of the inverse row
set row_start [expr {$width - $::env(GIU_CORE_MARGIN) - [bank_row_length]}]
set_io_pin_constraint -pin_names {apb_* sts_* test_mode scan_* clk pclk rst_n presetn} \
  -region bottom:5-[expr {$row_start - 5}]
