# Layout settings of giu, by stage of the flow

export DESIGN_NAME = giu
export DESIGN_NICKNAME = giu
export PLATFORM = asap7

# Netlist and constraints
# The Makefile hands the flow our own synthesized netlist, so the flow's synthesis never runs.
export SDC_FILE = $(DESIGN_DIR)/giu.sdc
export GIU_FLOW_SDC = $(DESIGN_DIR)/giu.sdc

# Libraries and corners
# Synthesis maps at the slow corner, and repair works at both. The memories have one typical
# view, which serves both corners.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export PRECODER_ORDER_TCL = $(DESIGN_DIR)/precoder_order.tcl
export SCAN_SWAP_TCL ?= $(DESIGN_DIR)/scan_swap.tcl
export GIU_DIE_WIDTH_UM = 353.16
export GIU_DIE_HEIGHT_UM = 235.44
export GIU_UTILIZATION = 0.52
export GIU_CORE_MARGIN = 1.08

# Macros
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export GIU_CHANNEL_UM = 20
export GIU_PAIR_GAP_UM = 2
export GIU_STAGING_GAP_UM = 2
export GIU_REPORT_PINS_UM = 30
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Read mux bands beside the macro rows, in um
export GIU_INVERSE_BAND_UM = 20
export GIU_CHANNEL_BAND_UM = 12
export GIU_STAGING_STRIP_UM = 4

# Copy state region, share of its box in cells
export GIU_COPY_STATE_FILL = 0.5

# Power grid
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/tracks.tcl

# Routing layers
# Signals stay on M1 to M7, and every fourth M7 track is blocked right after the power grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export IO_PLACER_H = $(PIN_LAYER_HORIZONTAL)
export IO_PLACER_V = $(PIN_LAYER_VERTICAL)

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/padding.tcl
export SCAN_STITCH_TCL ?= $(DESIGN_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCAN_STITCH_TCL)
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/global_place_end.tcl
export PRE_RESIZE_TCL = $(DESIGN_DIR)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(DESIGN_DIR)/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_DIR)/padding.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Density limits of global placement, in percent of the target density
export GIU_NOTCH_STRIP_DENSITY = 25
export GIU_STAGING_EAST_DENSITY = 85
export GIU_INVERSE_WEST_DENSITY = 85

# Repair margins in ps, the unit of the kit
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Clock tree, routing and finishing
include $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))/config_route.mk

# Reports
export SKIP_REPORT_METRICS = 1
