# Layout settings of giu from the clock tree on, by stage of the flow
# They live apart from config.mk so that a change here restarts the flow at the clock tree.

# Wire parasitics
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/wire_rc.tcl

# Clock tree
# Port budgets follow the built tree, so the constraints are read again after it and repaired there.
# The tree builder's skew bound is an option of its own, named in the tools' make include as
# CTS_SKEW_OPTION. Without it the tree is built with the flow's stock arguments.
export PRE_CTS_TCL = $(DESIGN_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_MAX_SKEW = 25
# Leaf clusters of at most 30 registers. With the chains ordered by clock gate the registers of one
# gate sit closer together, and unbounded clusters grew to 58 registers on one leaf buffer.
export CTS_CLUSTER_SIZE = 30
export CTS_ARGS = $(if $(CTS_SKEW_OPTION),-sink_clustering_enable -repair_clock_nets $(CTS_SKEW_OPTION) $(CTS_MAX_SKEW) \
                    -sink_clustering_size $(CTS_CLUSTER_SIZE))
# Two gcells of 0.57 um, so that the router has only trunk guides between a tree cell and the cell
# that it drives on a trunk
export GIU_TRUNK_PIN_GAP_UM = 1.2

# Memory clock chains: a BUFx12f every 60 um at most, each about 30 ps at SS, from a net whose edge
# arrives that many buffers ahead of the target, within 10 ps. A chain that misses the target is
# built again with its measured error, up to four passes, and the chain nearest the target is kept.
# The target lies 45 ps ahead of the registers' mean arrival. The memories hold their inputs for
# 50 ps at every corner, and clocked at the mean they took a hold buffer on nearly every data pin
# of the inverse memories; their input paths had at least 45 ps of setup to spare with the memories
# 18 to 44 ps late (sign-off run 10). Their outputs reach registers with 155 ps of hold to spare.
export GIU_MEMORY_HOP_UM = 60
export GIU_MEMORY_BUFFER_PS = 30
export GIU_MEMORY_FEED_TOLERANCE_PS = 10
export GIU_MEMORY_OFFSET_PS = -45
export GIU_MEMORY_PASSES = 4

# Test modes
# Hold is repaired in the shift and capture modes too, after the tree and again in the ECO stage.
export GIU_TEST_MODE_SDCS = $(abspath $(DESIGN_DIR)/../constraints/giu_shift.sdc) \
                            $(abspath $(DESIGN_DIR)/../constraints/giu_capture.sdc)
# Hold buffers leave 10 ps of setup slack. The ECO stage repairs setup to 22 ps, so that sign-off keeps
# 20 ps where the flow reads up to 2 ps above it, and hold to 10 ps, the flow's largest reading above
# sign-off at FF with a guard (Grotto-GIU specification, Timing closure).
export GIU_HOLD_SETUP_MARGIN = 10
export GIU_ECO_SETUP_MARGIN = 22
export GIU_ECO_HOLD_MARGIN = 10
# Slew margin of the ECO stage, in percent of the kit's limit
export GIU_ECO_SLEW_MARGIN = 5
# ECO rounds: the second repairs on the extraction of the first one's routes
export GIU_ECO_ROUNDS = 2

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route.tcl
export GIU_CLOCK_LAYERS = M5-M6
export GIU_LAYER_ADJUSTMENT = 0.25
export GIU_M6_ADJUSTMENT = 0.15

# Detailed routing
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/trunk_reroute.tcl

# Post-route ECO
# The ECO repairs against the sign-off constraints of every mode, not the flow's.
export GIU_FUNC_SDC = $(abspath $(DESIGN_DIR)/../constraints/giu_func.sdc)
