# Before global routing: padding, routing layers, the clock trunks and the staging pins

source $::env(DESIGN_DIR)/padding.tcl

# Routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GIU_LAYER_ADJUSTMENT)

# M6 is the only horizontal layer over the macros, where it carries through routes and no pin, so it
# keeps a smaller reserve. With the common one the wires across the staging pair overflowed it.
set_global_routing_layer_adjustment M6 $::env(GIU_M6_ADJUSTMENT)

# Clock trunks
source $::env(DESIGN_DIR)/clock_layers.tcl

# Staging register files
source $::env(DESIGN_DIR)/staging_access.tcl
