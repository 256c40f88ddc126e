# Functional ECOs on a routed database
# Release 1.4's RTL, testbench, constraints and layout stay as they are. Each ECO level applies its
# patches to a copy, synthesizes the copy, and edits a copy of the final database of the level below.
# These rules build release 1.5, the register RAISED on release 1.4's layout. Release 1.6 (eco/eco2.mk)
# runs the same rules with the variables below set on the command line.

ECO_NAME         := eco
ECO_DIR          := $(BUILD)/$(ECO_NAME)
ECO_SRC          := $(ECO_DIR)/src
ECO_DESIGN       := $(ECO_SRC)/design
ECO_SYNTH        := $(ECO_DIR)/synth
ECO_WORK         := $(ROOT)/$(ECO_DIR)/flow
ECO_RESULTS      := $(ECO_WORK)/results
ECO_CHECKS       := $(ECO_DIR)/checks
ECO_PATCH        := eco/raised.patch
ECO_RTL           = $(sort $(wildcard $(ECO_DESIGN)/rtl/*.v))
ECO_NETLIST      := $(ECO_RESULTS)/6_final.v
ECO_CONFIG       := signoff/giu_$(ECO_NAME).toml
ECO_CELL_PREFIX  := eco_
ECO_REPAIR       :=
ECO_LOCK         := 0
ECO_AREA         :=
ECO_GUARD        := 0
ECO_SETTINGS     :=
ECO_SCAN_ENABLE  := 0
ECO_SCAN_ENABLE_FLOOR := 0

# Level below: its final database, and the netlist that the pairing compares with
ECO_BASE         := $(RESULTS)
ECO_BASE_NETLIST := $(SYNTH_NETLIST)
ECO_PAIRING      :=
ECO_PAIRING_FILES :=

# Constraints of the ECO's own repair: the release's, or the patched copy's
ECO_CONSTRAINTS  := constraints

.PHONY: eco-src eco-synth eco-layout eco-gds

# Patched copy
# The copy keeps the layout of a release folder (design/ with design.json, rtl, tb and models), so that
# the port traces take it as a version. The sign-off description giu_eco.json names its files from the
# project's root.
$(ECO_DESIGN)/design.json: $(call stamped,$(ECO_PATCH) design.json $(RTL_FILES) tb/giu_tb.sv $(MACRO_MODELS) \
                                         $(wildcard constraints/*.sdc))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_DESIGN)
	cp -r design.json rtl tb models constraints $(ECO_DESIGN)/
	for patch in $(ECO_PATCH); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_DESIGN) < $$patch || exit 1; \
	done
	$(call trace_sources,$(ECO_SRC))
	sed -e 's#"rtl/#"$(ECO_DESIGN)/rtl/#' -e 's#"tb/giu_tb.sv"#"$(ECO_DESIGN)/tb/giu_tb.sv"#' \
	  $(ECO_DESIGN)/design.json > $(ECO_SRC)/giu_$(ECO_NAME).json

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

$(ECO_DIR)/db_cells.txt: $(ECO_BASE)/6_final.def
	mkdir -p $(ECO_DIR)
	RELEASED_ODB=$(ECO_BASE)/6_final.odb CELL_LIST=$@ $(OPENROAD_EXE) -exit -no_init eco/db_cells.tcl

$(ECO_DIR)/eco_edits.tcl: $(ECO_BASE_NETLIST) $(ECO_SYNTH)/giu.v $(ECO_DIR)/db_cells.txt \
                          $(call stamped,eco/pair_cones.py $(ECO_PAIRING_FILES))
	python3 eco/pair_cones.py $(ECO_PAIRING) $(ECO_BASE_NETLIST) $(ECO_SYNTH)/giu.v $(ECO_DIR)/db_cells.txt \
	  $(ECO_DIR) $(ECO_LIBS)

# Layout
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ECO_WORK) \
  RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_WORK)/logs REPORTS_DIR=$(ECO_WORK)/reports \
  OBJECTS_DIR=$(ECO_WORK)/objects OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' CTS_SKEW_OPTION='$(CTS_SKEW_OPTION)' \
  NET_LAYERS_COMMAND='$(NET_LAYERS_COMMAND)' GIU_CLOCK_STAGES=$(ECO_WORK)/clock_stages \
  GIU_CLOCK_REBALANCE='$(CLOCK_REBALANCE)' \
  $(if $(filter-out constraints,$(ECO_CONSTRAINTS)),GIU_FUNC_SDC=$(abspath $(ECO_CONSTRAINTS)/giu_func.sdc) \
    GIU_TEST_MODE_SDCS='$(abspath $(ECO_CONSTRAINTS)/giu_shift.sdc $(ECO_CONSTRAINTS)/giu_capture.sdc)')

$(ECO_RESULTS)/5_route.odb: $(ECO_BASE)/6_final.def $(ECO_DIR)/eco_edits.tcl \
                            $(call stamped,eco/functional_eco.tcl scripts/scan_trace.tcl $(ECO_FILES) $(ECO_SETTINGS))
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_RESULTS) $(ECO_WORK)/logs $(ECO_WORK)/reports
	cp $(ECO_BASE)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	GIU_ECO_EDITS=$(ROOT)/$(ECO_DIR)/eco_edits.tcl GIU_SCAN_TRACE=$(ROOT)/scripts/scan_trace.tcl \
	  GIU_ECO_PREFIX=$(ECO_CELL_PREFIX) GIU_ECO_REPAIR_OPTIONS='$(ECO_REPAIR)' \
	  GIU_ECO_LOCK_RELEASED=$(ECO_LOCK) GIU_ECO_AREA_PER_PERIOD=$(ECO_AREA) \
	  GIU_ECO_GUARD=$(ECO_GUARD) $(ECO_FLOW) run RUN_SCRIPT=$(ROOT)/eco/functional_eco.tcl RUN_LOG_NAME_STEM=eco
	$(if $(filter 1,$(ECO_SCAN_ENABLE)),$(eco_scan_enable))
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/5_route.sdc

# Hold on the scan-enable tree, for a level whose constraints time scan_en in every mode
define eco_scan_enable
	mv $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/scan_start.odb
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/scan_start.sdc
	GIU_SCAN_ENABLE_FLOOR=$(ECO_SCAN_ENABLE_FLOOR) \
	  $(ECO_FLOW) run RUN_SCRIPT=$(ROOT)/eco/scan_enable_hold.tcl RUN_LOG_NAME_STEM=scan_enable
	cp $(ECO_RESULTS)/scan_enable.odb $(ECO_RESULTS)/5_route.odb
endef

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW) do-finish RCX_RULES=

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds

eco-layout: $(ECO_RESULTS)/6_final.def
eco-gds: $(ECO_RESULTS)/6_final.gds

include eco/trace.mk

# Sign-off of the ECO level: the sign-off command on its own configuration, then the project's own
# checks on the ECO's layout, netlist and patched RTL. The floorplan check reads a placed database,
# which the ECO level does not have; its frozen check keeps the outline, pins and placement instead. The release rules serve, pointed at the ECO's
# folders, and the ECO's results are taken as they are, never rebuilt by the release's recipes.
ECO_OWN = RESULTS=$(ECO_RESULTS) FLOW_WORK=$(ECO_WORK) CHECK_DIR=$(ECO_CHECKS) SYNTH_DIR=$(ECO_SYNTH) \
  RTL_FILES="$(ECO_RTL)" ROUTED_ODB=$(ECO_RESULTS)/6_final.odb \
  -o $(ECO_RESULTS)/6_final.def -o $(ECO_RESULTS)/5_route.odb -o $(ECO_SYNTH)/giu.v

.PHONY: signoff-eco eco-checks
signoff-eco: $(ECO_RESULTS)/6_final.gds
	status=0; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

eco-checks: $(ECO_RESULTS)/6_final.gds
	status=0; \
	for check in check-route clock-report check-xstate; do \
	  $(MAKE) --no-print-directory $$check $(ECO_OWN) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-slvt SLVT_NETLIST=$(ECO_NETLIST) $(ECO_OWN) || status=1; \
	$(MAKE) --no-print-directory check-scan-shift SCAN_NETLIST=$(ECO_NETLIST) $(ECO_OWN) || status=1; \
	$(MAKE) --no-print-directory equivalence-final FINAL_EQ_NETLIST=$(ECO_NETLIST) \
	  FINAL_EQ_DIR=$(ECO_CHECKS)/equiv_final $(ECO_OWN) || status=1; \
	exit $$status

# Hand-off views of the ECO level, their read-backs and bad cases, the models' correlation, and the
# cell classes and clock gating table, all by the release's rules pointed at the ECO's folders and its
# sign-off run
ECO_SIGNOFF_OUT := $(BUILD)/signoff/giu_$(ECO_NAME)
ECO_VIEWS_OWN    = $(ECO_OWN) HANDOFF=$(ECO_DIR)/handoff SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) SDC_WORK=$(ECO_DIR)/handoff_sdc \
  SIGNOFF_RUN_DIR=$(ECO_SIGNOFF_OUT) POWER_TSV=$(ECO_SIGNOFF_OUT)/power/instances.tsv \
  VIEWS_CONSTRAINTS=$(ECO_CONSTRAINTS)

.PHONY: handoff-eco handoff-check-bad-eco handoff-correlate-eco cell-classes-eco
handoff-eco:
	$(MAKE) --no-print-directory handoff $(ECO_VIEWS_OWN)

handoff-check-bad-eco:
	$(MAKE) --no-print-directory handoff-check-bad $(ECO_VIEWS_OWN)

handoff-correlate-eco:
	$(MAKE) --no-print-directory handoff-correlate $(ECO_VIEWS_OWN)

cell-classes-eco:
	$(MAKE) --no-print-directory cell-classes $(ECO_VIEWS_OWN)

# Coverage and mutants of the ECO level on its bench without the listed misses, as make
# coverage-in-range does for release 1.4, in a project root of its own with the patched description
ECO_IN_RANGE      := $(BUILD)/$(ECO_NAME)_in_range
ECO_IN_RANGE_ROOT := $(ECO_IN_RANGE)/root

.PHONY: eco-coverage-in-range
eco-coverage-in-range: $(ECO_DESIGN)/design.json
	rm -rf $(ECO_IN_RANGE) && mkdir -p $(ECO_IN_RANGE_ROOT)/signoff $(ECO_IN_RANGE_ROOT)/$(ECO_SRC)
	for entry in $(IN_RANGE_LINKS); do ln -s $(CURDIR)/$$entry $(ECO_IN_RANGE_ROOT)/$$entry; done
	ln -s $(CURDIR)/$(ECO_CONFIG) $(CURDIR)/signoff/giu.limits.toml $(ECO_IN_RANGE_ROOT)/signoff/
	ln -s $(abspath $(ECO_DESIGN)) $(ECO_IN_RANGE_ROOT)/$(ECO_DESIGN)
	grep -v -e "^giu_$(ECO_NAME):coverage:" -e "^giu_$(ECO_NAME):mutants:" signoff/pending > $(ECO_IN_RANGE_ROOT)/signoff/pending
	python3 -c 'import json, re, sys; \
	  misses = re.findall(r"^giu_$(ECO_NAME):bench:run/(\S+)", open("signoff/pending").read(), re.M); \
	  design = json.load(open(sys.argv[1])); \
	  runs = design["bench"]["plusargs"]; \
	  kept = [run for run in runs if run.lstrip("+").replace(" +", ",") not in misses]; \
	  print("bench runs left out:", ", ".join(sorted(set(runs) - set(kept))) or "none"); \
	  design["bench"]["plusargs"] = kept; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC)/giu_$(ECO_NAME).json \
	  $(ECO_IN_RANGE_ROOT)/$(ECO_SRC)/giu_$(ECO_NAME).json
	cd $(ECO_IN_RANGE_ROOT) && signoff run $(ECO_CONFIG) --only coverage,mutants -j $(NUM_CORES) \
	  --out $(abspath $(BUILD))/signoff/$(ECO_NAME)_in_range

# The except list of the ECO level's [frozen] table, written into its sign-off configuration from the
# ECO stage's records, to be committed with the stage that changed it
.PHONY: eco-frozen-except
eco-frozen-except: $(ECO_RESULTS)/5_route.odb
	python3 eco/frozen_except.py $(ECO_DIR)/eco_cones.txt $(ECO_WORK)/reports/eco_cells.txt $(ECO_CONFIG)

# Targets of a level above release 1.5, by the rules above
# Arguments: the level's name, the variable that holds its settings, and the GDS target of the level below
define eco_level
.PHONY: $(1)-src $(1)-synth $(1)-layout $(1)-gds signoff-$(1) $(1)-checks $(1)-frozen-except
.PHONY: $(1)-coverage-in-range cell-classes-$(1) handoff-$(1) handoff-check-bad-$(1) handoff-correlate-$(1)

$(1)-src $(1)-synth $(1)-checks $(1)-coverage-in-range:
	$$(MAKE) --no-print-directory $$(@:$(1)-%=eco-%) $$($(2))

# The level below is built first, by its own rules
$(1)-layout $(1)-gds $(1)-frozen-except: $(3)
	$$(MAKE) --no-print-directory $$(@:$(1)-%=eco-%) $$($(2))

signoff-$(1): $(3)
	$$(MAKE) --no-print-directory signoff-eco $$($(2))

cell-classes-$(1) handoff-$(1) handoff-check-bad-$(1) handoff-correlate-$(1):
	$$(MAKE) --no-print-directory $$(@:%-$(1)=%-eco) $$($(2))
endef

# The tests of a level on the RTL of the level below
# The level's testbench runs on the RTL of the level below. The bench must fail, and its log must hold
# every line of the level's list of expected failures, each a pattern for grep.
# Arguments: the level's name, the src target of the level below, that level's RTL folder, the list
define eco_tests_on_release
.PHONY: $(1)-tests-on-release
$(1)-tests-on-release:
	$$(MAKE) --no-print-directory $(2)
	$$(MAKE) --no-print-directory $(1)-src
	rm -rf $$(BUILD)/$(1)/on_release && mkdir -p $$(BUILD)/$(1)/on_release
	sed -e 's#"$$(BUILD)/$(1)/src/design/rtl/#"$(3)/#' $$(BUILD)/$(1)/src/giu_$(1).json \
	  > $$(BUILD)/$(1)/on_release/giu_$(1).json
	! grep -q '"$$(BUILD)/$(1)/src/design/rtl/' $$(BUILD)/$(1)/on_release/giu_$(1).json
	! signoff run signoff/giu_$(1).toml --only bench -D design=$$(BUILD)/$(1)/on_release/giu_$(1).json \
	  -j $$(NUM_CORES) --out $$(abspath $$(BUILD)/$(1)/on_release)/signoff > $$(BUILD)/$(1)/on_release/bench.log 2>&1
	cat $$(BUILD)/$(1)/on_release/bench.log
	test -s $(4)
	set -o pipefail; grep -v -e '^#' -e '^$$$$' $(4) | while read -r pattern; do \
	  grep -q -e "$$$$pattern" $$(BUILD)/$(1)/on_release/bench.log || { echo "missing: $$$$pattern"; exit 1; }; \
	done
endef
