# Notch keep-out of giu, then the scan flop swap

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_top [$die yMax]
set die_right [$die xMax]

source $::env(DESIGN_DIR)/geometry.tcl
lassign [notch_corner] notch_x notch_y

# Notch
# The routers work on the bounding box, so every layer is closed over the notch to keep our wires
# out of it. On the two pin layers the blockage stands four tracks off the edge that carries the
# precoder pins, to keep the line-end spacing of the pins.
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set left $notch_x
  set bottom $notch_y
  if {[$layer getName] eq $::env(PIN_LAYER_HORIZONTAL)} {
    set left [expr {$notch_x + 4 * [$layer getPitch]}]
  }
  if {[$layer getName] eq $::env(PIN_LAYER_VERTICAL)} {
    set bottom [expr {$notch_y + 4 * [$layer getPitch]}]
  }
  odb::dbObstruction_create $block $layer $left $bottom $die_right $die_top
}

# Scan flops
source $::env(SCAN_SWAP_TCL)
