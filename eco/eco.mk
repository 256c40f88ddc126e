# Release 1.5: the functional ECO (register RAISED) on release 1.4's routed database
# Release 1.4's RTL, testbench and layout stay as they are. The patch is applied to a copy, the copy is
# synthesized, and the ECO stage edits a copy of release 1.4's final database.

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_DESIGN  := $(ECO_SRC)/design
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_WORK    := $(ROOT)/$(ECO_DIR)/flow
ECO_RESULTS := $(ECO_WORK)/results
ECO_CHECKS  := $(ECO_DIR)/checks
ECO_PATCH   := eco/raised.patch
ECO_RTL      = $(sort $(wildcard $(ECO_DESIGN)/rtl/*.v))
ECO_NETLIST := $(ECO_RESULTS)/6_final.v

.PHONY: eco-src eco-synth eco-layout eco-gds

# Patched copy
# The copy keeps the layout of a release folder (design/ with design.json, rtl, tb and models), so that
# the port traces take it as a version. The sign-off description giu_eco.json names its files from the
# project's root.
$(ECO_DESIGN)/design.json: $(call stamped,$(ECO_PATCH) design.json $(RTL_FILES) tb/giu_tb.sv $(MACRO_MODELS))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_DESIGN)
	cp -r design.json rtl tb models $(ECO_DESIGN)/
	patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_DESIGN) < $(ECO_PATCH)
	$(call trace_sources,$(ECO_SRC))
	sed -e 's#"rtl/#"$(ECO_DESIGN)/rtl/#' -e 's#"tb/giu_tb.sv"#"$(ECO_DESIGN)/tb/giu_tb.sv"#' \
	  $(ECO_DESIGN)/design.json > $(ECO_SRC)/giu_eco.json

eco-src: $(ECO_DESIGN)/design.json

# Synthesis of the patched RTL, with the release's script and settings
$(ECO_SYNTH)/giu.v: $(ECO_DESIGN)/design.json $(call stamped,tools/synth.tcl $(wildcard constraints/*.sdc))
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	set -o pipefail; $(SYNTHESIS) tools/synth.tcl $(SYNTH_SETTINGS) out=$(ECO_SYNTH) threads=$(SYNTH_THREADS) \
	  $(sort $(wildcard $(ECO_DESIGN)/rtl/*.v)) 2>&1 | tee $(ECO_SYNTH)/synth.log
	@cat $(ECO_SYNTH)/units.txt

eco-synth: $(ECO_SYNTH)/giu.v

# Cones to copy
# The pairing reads both synthesized netlists and the names of the cells that the released database
# still holds.
ECO_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)

$(ECO_DIR)/db_cells.txt: $(RESULTS)/6_final.def
	mkdir -p $(ECO_DIR)
	RELEASED_ODB=$(RESULTS)/6_final.odb CELL_LIST=$@ $(OPENROAD_EXE) -exit -no_init eco/db_cells.tcl

$(ECO_DIR)/eco_edits.tcl: $(SYNTH_NETLIST) $(ECO_SYNTH)/giu.v $(ECO_DIR)/db_cells.txt $(call stamped,eco/pair_cones.py)
	python3 eco/pair_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH)/giu.v $(ECO_DIR)/db_cells.txt $(ECO_DIR) $(ECO_LIBS)

# Layout
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ECO_WORK) \
  RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_WORK)/logs REPORTS_DIR=$(ECO_WORK)/reports \
  OBJECTS_DIR=$(ECO_WORK)/objects OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' CTS_SKEW_OPTION='$(CTS_SKEW_OPTION)' \
  NET_LAYERS_COMMAND='$(NET_LAYERS_COMMAND)' GIU_CLOCK_STAGES=$(ECO_WORK)/clock_stages \
  GIU_CLOCK_REBALANCE='$(CLOCK_REBALANCE)'

$(ECO_RESULTS)/5_route.odb: $(RESULTS)/6_final.def $(ECO_DIR)/eco_edits.tcl \
                            $(call stamped,eco/functional_eco.tcl scripts/scan_trace.tcl $(ECO_FILES))
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_RESULTS) $(ECO_WORK)/logs $(ECO_WORK)/reports
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	GIU_ECO_EDITS=$(ROOT)/$(ECO_DIR)/eco_edits.tcl GIU_SCAN_TRACE=$(ROOT)/scripts/scan_trace.tcl \
	  $(ECO_FLOW) run RUN_SCRIPT=$(ROOT)/eco/functional_eco.tcl RUN_LOG_NAME_STEM=eco
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW) do-finish RCX_RULES=

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds

eco-layout: $(ECO_RESULTS)/6_final.def
eco-gds: $(ECO_RESULTS)/6_final.gds

include eco/trace.mk

# Sign-off of the ECO level: the sign-off command on its own configuration, then the project's own
# checks on the ECO's layout, netlist and patched RTL. The release rules serve, pointed at the ECO's
# folders, and the ECO's results are taken as they are, never rebuilt by the release's recipes.
ECO_OWN = RESULTS=$(ECO_RESULTS) FLOW_WORK=$(ECO_WORK) CHECK_DIR=$(ECO_CHECKS) SYNTH_DIR=$(ECO_SYNTH) \
  RTL_FILES="$(ECO_RTL)" ROUTED_ODB=$(ECO_RESULTS)/6_final.odb \
  -o $(ECO_RESULTS)/6_final.def -o $(ECO_RESULTS)/5_route.odb -o $(ECO_SYNTH)/giu.v

.PHONY: signoff-eco
signoff-eco: $(ECO_RESULTS)/6_final.gds
	status=0; \
	signoff run signoff/giu_eco.toml $(SIGNOFF_ARGS) || status=1; \
	PLACED_ODB=$(ECO_RESULTS)/6_final.odb $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl || status=1; \
	for check in check-route clock-report check-xstate; do \
	  $(MAKE) --no-print-directory $$check $(ECO_OWN) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-slvt SLVT_NETLIST=$(ECO_NETLIST) $(ECO_OWN) || status=1; \
	$(MAKE) --no-print-directory check-scan-shift SCAN_NETLIST=$(ECO_NETLIST) $(ECO_OWN) || status=1; \
	$(MAKE) --no-print-directory equivalence-final FINAL_EQ_NETLIST=$(ECO_NETLIST) \
	  FINAL_EQ_DIR=$(ECO_CHECKS)/equiv_final $(ECO_OWN) || status=1; \
	exit $$status
