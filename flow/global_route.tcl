# Before global routing: padding, routing layers, the clock trunks and the staging pins

source $::env(DESIGN_DIR)/padding.tcl

# Routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GIU_LAYER_ADJUSTMENT)

# Clock trunks
source $::env(DESIGN_DIR)/clock_layers.tcl

# Staging register files
source $::env(DESIGN_DIR)/staging_access.tcl
