# Build of giu: synthesis, floorplan, placement and the checks that CI runs

include tools/tools.mk

ROOT        := $(abspath .)
FLOW_WORK   := $(ROOT)/$(BUILD)/flow
RESULTS     := $(FLOW_WORK)/results
NUM_CORES   ?= 8

# The platform bars the scan flops and clock gates, which the layout needs, and its list can only be
# replaced from the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL*

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  RESULTS_DIR=$(RESULTS) LOG_DIR=$(FLOW_WORK)/logs REPORTS_DIR=$(FLOW_WORK)/reports \
  OBJECTS_DIR=$(FLOW_WORK)/objects OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# A stage's database, then its DEF
define flow_stage
	$(FLOW) do-$(1)
	STAGE=$(1) RESULTS_DIR=$(RESULTS) $(OPENROAD_EXE) -exit -no_init flow/write_def.tcl
endef

.PHONY: all synth floorplan place timing-place check-floorplan check-floorplan-bad early ci
.PHONY: cts route final gds signoff precoder-pins

all: place

.DELETE_ON_ERROR:

# Synthesis
synth: $(SYNTH_NETLIST)

# Floorplan
FLOORPLAN_FILES := flow/outline.tcl flow/geometry.tcl flow/floorplan.tcl flow/pins.tcl \
                   flow/precoder_order.tcl flow/scan_swap.tcl

$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST) flow/giu.sdc constraints/giu_common.sdc flow/config.mk
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp flow/giu.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_FILES)
	$(call flow_stage,2_1_floorplan)

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb flow/macros.tcl
	$(call flow_stage,2_2_floorplan_macro)

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb
	$(call flow_stage,2_3_floorplan_tapcell)

$(RESULTS)/2_4_floorplan_pdn.odb: $(RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/tracks.tcl
	$(call flow_stage,2_4_floorplan_pdn)

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_4_floorplan_pdn.odb
	$(FLOW) do-2_floorplan do-2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

# Placement
$(RESULTS)/3_1_place_gp_skip_io.odb: $(RESULTS)/2_floorplan.odb flow/padding.tcl flow/scan_stitch.tcl
	$(call flow_stage,3_1_place_gp_skip_io)

$(RESULTS)/3_2_place_iop.odb: $(RESULTS)/3_1_place_gp_skip_io.odb
	$(call flow_stage,3_2_place_iop)

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_2_place_iop.odb
	$(call flow_stage,3_3_place_gp)

$(RESULTS)/3_4_place_resized.odb: $(RESULTS)/3_3_place_gp.odb
	$(call flow_stage,3_4_place_resized)

$(RESULTS)/3_5_place_dp.odb: $(RESULTS)/3_4_place_resized.odb
	$(call flow_stage,3_5_place_dp)

# Setup repair on the placed design, with parasitics estimated from placement, before the tree
$(RESULTS)/3_6_place_repair_timing.odb: $(RESULTS)/3_5_place_dp.odb
	$(FLOW) do-3_place.sdc
	$(call flow_stage,3_6_place_repair_timing)

$(RESULTS)/3_place.odb: $(RESULTS)/3_6_place_repair_timing.odb
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	STAGE=3_place NETLIST=1 RESULTS_DIR=$(RESULTS) $(OPENROAD_EXE) -exit -no_init flow/write_def.tcl

# The placed design must carry no constraint that matches nothing, no unconstrained endpoint, no
# illegal macro and no unconnected supply pin.
$(RESULTS)/3_place.gate: $(RESULTS)/3_place.odb flow/place_gate.tcl flow/giu.sdc $(wildcard constraints/*.sdc)
	RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DESIGN_DIR=flow GIU_FLOW_SDC=flow/giu.sdc \
	  $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) flow/place_gate.tcl
	touch $@

place: $(RESULTS)/3_place.gate

# Placed timing at the slow corner
timing-place: $(RESULTS)/3_place.gate
	RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 GIU_FLOW_SDC=flow/giu.sdc \
	  $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) flow/place_timing.tcl | tee $(FLOW_WORK)/reports/3_place_timing.rpt

$(PLACED_NETLIST): $(RESULTS)/3_place.gate ;

# Checks of the placed design
check-floorplan: $(RESULTS)/3_place.gate
	PLACED_ODB=$(RESULTS)/3_place.odb \
	  $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl

# A placement with a macro turned the wrong way and a cell in the notch must fail the check.
check-floorplan-bad: $(RESULTS)/3_place.gate
	! PLACED_ODB=$(RESULTS)/3_place.odb \
	  BREAK_FLOORPLAN=tests/cases/floorplan_broken.tcl \
	  $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl > $(FLOW_WORK)/check_floorplan_bad.log 2>&1
	grep -q "FLOORPLAN FAIL" $(FLOW_WORK)/check_floorplan_bad.log

early: $(RESULTS)/3_place.gate
	signoff run signoff/giu.toml --early $(RESULTS)/3_place.def

# Precoder pin table for integration
precoder-pins:
	tclsh scripts/precoder_pins.tcl > doc/precoder_pins.csv

# Later stages
cts route final gds signoff:
	@echo "make $@: not part of the flow yet" >&2
	@false

# Continuous integration
ci:
	signoff run signoff/giu.toml --only lock,design,bench
	$(MAKE) place
	$(MAKE) eqcheck-place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	tclsh scripts/precoder_pins.tcl | diff - doc/precoder_pins.csv
