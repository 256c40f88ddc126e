# Build of giu: synthesis, floorplan, placement and the checks that CI runs

include scripts/locations.mk
include scripts/stamps.mk
include tools/tools.mk
include scripts/checks.mk
.DEFAULT_GOAL := all

ROOT        := $(abspath .)
FLOW_WORK   := $(ROOT)/$(BUILD)/flow
RESULTS     := $(FLOW_WORK)/results
NUM_CORES   ?= 8

# The platform bars the scan flops and clock gates, which the layout needs, and its list can only be
# replaced from the command line. DFFHQx4 has no scan twin.
# The weak xp cells stay barred, as the platform has them, but for its four hold delay cells (HB*xp67):
# a hold buffer of those gives two to four times the delay of the smallest plain buffer.
FLOW_XP_CELLS := $(shell zcat -f $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib* | \
                   sed -n 's/^ *cell *. *"*\([A-Za-z0-9]*xp[0-9]*\)_ASAP7.*/\1/p' | grep -v '^HB' | sort -u)
FLOW_DONT_USE := *x1p*_ASAP7* $(addsuffix _ASAP7*,$(FLOW_XP_CELLS)) DFFHQx4_* DFFLQ* DHL* DLL*

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  RESULTS_DIR=$(RESULTS) LOG_DIR=$(FLOW_WORK)/logs REPORTS_DIR=$(FLOW_WORK)/reports \
  OBJECTS_DIR=$(FLOW_WORK)/objects OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' CTS_SKEW_OPTION='$(CTS_SKEW_OPTION)' \
  NET_LAYERS_COMMAND='$(NET_LAYERS_COMMAND)' GIU_CLOCK_STAGES=$(FLOW_WORK)/clock_stages \
  GIU_CLOCK_REBALANCE='$(CLOCK_REBALANCE)'

# A stage's database, then its DEF
define flow_stage
	$(FLOW) do-$(1)
	STAGE=$(1) RESULTS_DIR=$(RESULTS) $(OPENROAD_EXE) -exit -no_init flow/write_def.tcl
endef

.PHONY: all synth floorplan place timing-place check-floorplan check-floorplan-bad early ci ci-in-range ci-layout ci-eco
.PHONY: ci-eco2 ci-eco3
.PHONY: cts route eco final gds signoff precoder-pins handoff handoff-check handoff-check-bad
.PHONY: check-route check-route-bad clock-report clock-report-bad coverage-in-range check-scan-view-bad
.PHONY: prove-staging-read prove-staging-read-bad

all: place

.DELETE_ON_ERROR:

# Synthesis
synth: $(SYNTH_NETLIST)

# Floorplan
FLOORPLAN_FILES := flow/outline.tcl flow/geometry.tcl flow/floorplan.tcl flow/pins.tcl \
                   flow/precoder_order.tcl flow/scan_swap.tcl

$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(call stamped,flow/giu.sdc constraints/giu_common.sdc flow/config.mk \
                         flow/wire_rc.tcl tools/estimates.tcl)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp flow/giu.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(call stamped,$(FLOORPLAN_FILES))
	$(call flow_stage,2_1_floorplan)

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb $(call stamped,flow/macros.tcl flow/channels.tcl)
	$(call flow_stage,2_2_floorplan_macro)

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb
	$(call flow_stage,2_3_floorplan_tapcell)

$(RESULTS)/2_4_floorplan_pdn.odb: $(RESULTS)/2_3_floorplan_tapcell.odb $(call stamped,flow/pdn.tcl flow/tracks.tcl)
	$(call flow_stage,2_4_floorplan_pdn)

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_4_floorplan_pdn.odb
	$(FLOW) do-2_floorplan do-2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

# Placement
$(RESULTS)/3_1_place_gp_skip_io.odb: $(RESULTS)/2_floorplan.odb $(call stamped,flow/padding.tcl flow/scan_stitch.tcl flow/scan_order.tcl)
	$(call flow_stage,3_1_place_gp_skip_io)

$(RESULTS)/3_2_place_iop.odb: $(RESULTS)/3_1_place_gp_skip_io.odb
	$(call flow_stage,3_2_place_iop)

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_2_place_iop.odb $(call stamped,flow/global_place.tcl flow/global_place_end.tcl)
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
$(RESULTS)/3_place.gate: $(RESULTS)/3_place.odb $(call stamped,flow/place_gate.tcl flow/giu.sdc $(wildcard constraints/*.sdc))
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

# A placement with a macro turned the wrong way and a cell in the notch must fail the check, and so must
# a staging stack with its files' orientations swapped, raised to the read band and with report pins
# beside it and far below it, and a placement with the copy registers in the strip under the notch and
# cells packed into the places that global placement keeps light.
check-floorplan-bad: $(RESULTS)/3_place.gate
	! PLACED_ODB=$(RESULTS)/3_place.odb \
	  BREAK_FLOORPLAN=tests/cases/floorplan_broken.tcl \
	  $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl > $(FLOW_WORK)/check_floorplan_bad.log 2>&1
	grep -q "FLOORPLAN FAIL: inverse pair" $(FLOW_WORK)/check_floorplan_bad.log
	grep -q "FLOORPLAN FAIL: staging file u_staging.u_high.u_macro has its pins on the west side" \
	  $(FLOW_WORK)/check_floorplan_bad.log
	! PLACED_ODB=$(RESULTS)/3_place.odb \
	  BREAK_FLOORPLAN=tests/cases/staging_stack_broken.tcl \
	  $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl > $(FLOW_WORK)/check_floorplan_stack.log 2>&1
	grep -q "FLOORPLAN FAIL: staging file u_staging.u_low.u_macro is turned R180, not MY" $(FLOW_WORK)/check_floorplan_stack.log
	grep -q "FLOORPLAN FAIL: staging stack ends .* below the channel row.s read band" $(FLOW_WORK)/check_floorplan_stack.log
	grep -q "FLOORPLAN FAIL: pin rpt_data\[0\] is not on the west edge" $(FLOW_WORK)/check_floorplan_stack.log
	grep -q "FLOORPLAN FAIL: pin rpt_data\[1\] is not on the west edge" $(FLOW_WORK)/check_floorplan_stack.log
	! PLACED_ODB=$(RESULTS)/3_place.odb \
	  BREAK_FLOORPLAN=tests/cases/copy_state_split.tcl \
	  $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl > $(FLOW_WORK)/check_floorplan_copy.log 2>&1
	grep -q "FLOORPLAN FAIL: copy register .* lies outside the copy state region" $(FLOW_WORK)/check_floorplan_copy.log
	grep -q "FLOORPLAN FAIL: strip under the notch is .* cells" $(FLOW_WORK)/check_floorplan_copy.log
	grep -q "FLOORPLAN FAIL: corner east of the staging stack is .* cells" $(FLOW_WORK)/check_floorplan_copy.log
	grep -q "FLOORPLAN FAIL: stretch west of the inverse read band is .* cells" $(FLOW_WORK)/check_floorplan_copy.log

early: $(RESULTS)/3_place.gate
	signoff run signoff/giu.toml --early $(RESULTS)/3_place.def

# Precoder pin table for integration
precoder-pins:
	tclsh scripts/precoder_pins.tcl > doc/precoder_pins.csv

# Clock tree
CTS_FILES := tools/tools.mk flow/config_route.mk flow/pre_cts.tcl flow/post_cts.tcl flow/scan_order.tcl flow/wire_rc.tcl flow/padding.tcl \
             flow/clock_trunks.tcl flow/trunk_spacing.tcl flow/hold_modes.tcl flow/modes.tcl flow/region_buffers.tcl \
             $(wildcard constraints/*.sdc)

$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_place.gate $(call stamped,$(CTS_FILES))
	$(call flow_stage,4_1_cts)

$(RESULTS)/4_cts.odb: $(RESULTS)/4_1_cts.odb
	$(FLOW) do-4_cts
	STAGE=4_cts RESULTS_DIR=$(RESULTS) $(OPENROAD_EXE) -exit -no_init flow/write_def.tcl

cts: $(RESULTS)/4_cts.odb

# Routing
GRT_FILES := flow/config_route.mk flow/global_route.tcl flow/clock_layers.tcl flow/clock_trunks.tcl \
             flow/staging_access.tcl

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(call stamped,$(GRT_FILES))
	$(call flow_stage,5_1_grt)

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb $(call stamped,flow/trunk_reroute.tcl flow/clock_trunks.tcl)
	$(call flow_stage,5_2_route)

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_2_route.odb
	$(call flow_stage,5_3_fillcell)

# Post-route ECO on the routed and filled database: repair in every mode at both corners, incremental
# routing of the changed nets and fill. The final stage takes its database as 5_route.
ECO_FILES := flow/config_route.mk flow/eco.tcl flow/modes.tcl flow/global_route.tcl flow/clock_layers.tcl \
             flow/clock_trunks.tcl flow/trunk_reroute.tcl flow/padding.tcl $(wildcard constraints/*.sdc)

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(call stamped,$(ECO_FILES))
	$(FLOW) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	STAGE=5_4_eco RESULTS_DIR=$(RESULTS) $(OPENROAD_EXE) -exit -no_init flow/write_def.tcl

eco: $(RESULTS)/5_4_eco.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_4_eco.odb
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	$(FLOW) do-5_route.sdc
	STAGE=5_route RESULTS_DIR=$(RESULTS) $(OPENROAD_EXE) -exit -no_init flow/write_def.tcl

route: $(RESULTS)/5_route.odb

# Final database, netlist and the DEF that sign-off reads
# Extraction refuses a layout with shorts (RCX-0577) and then leaves no final DEF, so the final report
# times the layout with parasitics from global routing. Sign-off extracts the DEF on its own, and the
# ECO stage extracts before and after its repairs.
$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb
	$(FLOW) do-finish RCX_RULES=

final: $(RESULTS)/6_final.def

# GDS, merged from the final DEF with the cells' and the platform's layer map
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(FLOW) do-gds

gds: $(RESULTS)/6_final.gds

# Checks of the routed layout
ROUTED_ODB ?= $(RESULTS)/6_final.odb
ROUTE_CHECK = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ROUTED_ODB=$(ROUTED_ODB) \
  $(OPENROAD_EXE) -exit -no_init -threads 1 scripts/check_route.tcl

check-route: $(RESULTS)/6_final.def
	$(ROUTE_CHECK) > $(FLOW_WORK)/reports/check_route.rpt 2>&1; status=$$?; \
	  grep -v -e "^read " -e "^generated" $(FLOW_WORK)/reports/check_route.rpt; exit $$status

# Each broken copy must fail its own part of the check.
check-route-bad: $(RESULTS)/6_final.def
	! BREAK_ROUTE=tests/cases/route_clock_trunk_on_m3.tcl $(ROUTE_CHECK) > $(FLOW_WORK)/check_route_clock.log 2>&1
	grep -q "ROUTE FAIL clock" $(FLOW_WORK)/check_route_clock.log
	! BREAK_ROUTE=tests/cases/route_reserved_track.tcl $(ROUTE_CHECK) > $(FLOW_WORK)/check_route_track.log 2>&1
	grep -q "ROUTE FAIL track: net stray_m7" $(FLOW_WORK)/check_route_track.log
	! BREAK_ROUTE=tests/cases/route_padding_lost.tcl $(ROUTE_CHECK) > $(FLOW_WORK)/check_route_padding.log 2>&1
	grep -q "ROUTE FAIL padding" $(FLOW_WORK)/check_route_padding.log

# Clock figures at every corner in func mode, with the final parasitics where extraction ran and
# estimates from global routing elsewhere
CLOCK_SPEF = $(wildcard $(RESULTS)/6_final.spef)
CLOCK_REPORT = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DESIGN_DIR=flow CLOCK_ODB=$(ROUTED_ODB) \
  CLOCK_SPEF=$(CLOCK_SPEF) ESTIMATE=global_routing $(OPENROAD_EXE) -exit -no_init -threads 1 scripts/clock_report.tcl

clock-report: $(RESULTS)/6_final.def
	for corner in slow typical fast; do \
	  CORNER=$$corner $(CLOCK_REPORT) > $(FLOW_WORK)/reports/clock_$$corner.rpt 2>&1 || status=1; \
	  grep -v -e "^read " -e "^generated" $(FLOW_WORK)/reports/clock_$$corner.rpt; \
	done; exit $${status:-0}

# A leaf clock buffer cut to the smallest size must break the slew limit at the typical corner.
clock-report-bad: $(RESULTS)/6_final.def
	! CORNER=typical BREAK_CLOCK=tests/cases/clock_weak_leaf.tcl $(CLOCK_REPORT) > $(FLOW_WORK)/clock_report_bad.log 2>&1
	grep -q "CLOCK FAIL slew" $(FLOW_WORK)/clock_report_bad.log

# Register clock arrivals at SS in func, by branch class, at each step after the tree: the databases
# that the clock tree stage writes after each of its edits, the routed database after the trunk
# reroute with estimates from its global routes, and the final layout with the sign-off run's
# parasitics
CLOCK_STAGES  := $(FLOW_WORK)/clock_stages
SIGNOFF_SS_SPEF = $(BUILD)/signoff/giu/parasitics/SS.spef
CLOCK_BALANCE = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DESIGN_DIR=flow \
  $(OPENROAD_EXE) -exit -no_init -threads 2 scripts/clock_balance.tcl

.PHONY: clock-balance
clock-balance: $(RESULTS)/6_final.def
	@test -s $(SIGNOFF_SS_SPEF) || { echo "make clock-balance: $(SIGNOFF_SS_SPEF) is missing (the sign-off run)" >&2; exit 1; }
	@ls $(CLOCK_STAGES)/*.odb > /dev/null || { echo "make clock-balance: no databases in $(CLOCK_STAGES)" >&2; exit 1; }
	set -o pipefail; status=0; \
	for odb in $(sort $(wildcard $(CLOCK_STAGES)/*.odb)); do \
	  CLOCK_ODB=$$odb STAGE=cts_$$(basename $$odb .odb) PARASITICS=placement $(CLOCK_BALANCE) || status=1; \
	done > $(FLOW_WORK)/reports/clock_balance.log 2>&1; \
	CLOCK_ODB=$(RESULTS)/5_2_route.odb STAGE=routed PARASITICS=global_routing $(CLOCK_BALANCE) \
	  >> $(FLOW_WORK)/reports/clock_balance.log 2>&1 || status=1; \
	CLOCK_ODB=$(RESULTS)/6_final.odb STAGE=final PARASITICS=$(SIGNOFF_SS_SPEF) $(CLOCK_BALANCE) \
	  >> $(FLOW_WORK)/reports/clock_balance.log 2>&1 || status=1; \
	grep -e "^BALANCE" -e "^MEMORY" -e "^GATES" $(FLOW_WORK)/reports/clock_balance.log | awk '!/^BALANCE stage/ || !seen++' \
	  > $(FLOW_WORK)/reports/clock_balance.rpt; \
	cat $(FLOW_WORK)/reports/clock_balance.rpt; \
	test $$(grep -c "^BALANCE .*: .* clock pins on no clock" $(FLOW_WORK)/reports/clock_balance.rpt) -eq \
	  $$(( $(words $(wildcard $(CLOCK_STAGES)/*.odb)) + 2 )) || status=1; \
	exit $$status

# Scan chains of a stage's database, traced from scan_in to scan_out, as DEF scan chains and as a chain
# list with the inversion at every flop. The scan shift simulation reads the list of the netlist's stage.
SCAN_VIEW_WRITER = $(OPENROAD_EXE) -exit -no_init -threads 1 scripts/scan_view.tcl

$(CHECK_DIR)/scan_%/giu_scan_chains.txt: $(RESULTS)/%.odb scripts/scan_view.tcl
	mkdir -p $(@D)
	SCAN_ODB=$< SCAN_VIEW_DIR=$(@D) $(SCAN_VIEW_WRITER) > $(@D)/scan_view.log 2>&1; status=$$?; \
	  grep -e "^chain" -e "^SCAN VIEW" $(@D)/scan_view.log; exit $$status

# Shifts of the routed chains by what the two flops' clock pins share, with the cells on their paths
.PHONY: scan-groups
scan-groups: $(ROUTED_ODB)
	set -o pipefail; SCAN_ODB=$(ROUTED_ODB) $(OPENROAD_EXE) -exit -no_init -threads 1 scripts/scan_groups.tcl \
	  | grep "^SCAN GROUPS"

# A flop output that feeds two scan inputs, and a scan input that feeds none, must fail the trace.
check-scan-view-bad: $(ROUTED_ODB)
	rm -rf $(CHECK_DIR)/scan_view_bad && mkdir -p $(CHECK_DIR)/scan_view_bad
	! BREAK_SCAN=tests/cases/scan_view_branch.tcl SCAN_ODB=$(ROUTED_ODB) SCAN_VIEW_DIR=$(CHECK_DIR)/scan_view_bad \
	  $(SCAN_VIEW_WRITER) > $(CHECK_DIR)/scan_view_bad.log 2>&1
	grep "SCAN VIEW FAIL: chain 0: .* branches to" $(CHECK_DIR)/scan_view_bad.log
	grep "SCAN VIEW FAIL: chain 7: port scan_in\[7\] reaches no scan input" $(CHECK_DIR)/scan_view_bad.log
	test ! -e $(CHECK_DIR)/scan_view_bad/giu_scan_chains.txt

# Placed cells, cell area and workload power of the routed layout by class, from the sign-off run's
# power by instance. The registers' clock pin share comes from a power session of our own on the routed
# DEF with that run's typical parasitics and workload activity, about 15 minutes on two threads. The
# clock gating table by unit follows from the same activity and clock pin share, in under 3 minutes.
POWER_TSV       ?= $(BUILD)/signoff/giu/power/instances.tsv
SIGNOFF_RUN_DIR ?= $(BUILD)/signoff/giu
ROUTED_DEF      ?= $(ROUTED_ODB:.odb=.def)
POWER_TIMER     ?= openroad
CLOCK_PIN_POWER  = $(FLOW_WORK)/reports/register_clock_power.tsv
CELL_CLASSES     = PLATFORM_DIR=$(ASAP7_DIR) ROUTED_ODB=$(ROUTED_ODB) CLOCK_PIN_POWER=$(CLOCK_PIN_POWER) \
  SIGNOFF_REPORT=$(SIGNOFF_RUN_DIR)/report.json $(OPENROAD_EXE) -exit -no_init -threads 1 scripts/cell_classes.tcl
CLOCK_GATING     = PLATFORM_DIR=$(ASAP7_DIR) ROUTED_DEF=$(ROUTED_DEF) CLOCK_PIN_POWER=$(CLOCK_PIN_POWER) \
  $(POWER_TIMER) -no_splash -no_init -threads 1 -exit scripts/clock_gating.tcl

# The clocking target asks for clock gating throughout, which we hold to 90% of the registers on clk.
GATED_SHARE_MIN := 90

.PHONY: cell-classes cell-classes-bad clock-gating-bad
$(CLOCK_PIN_POWER): $(ROUTED_DEF) $(SIGNOFF_RUN_DIR)/parasitics/TT.spef $(SIGNOFF_RUN_DIR)/activity/activity.tcl \
                    scripts/register_clock_power.tcl scripts/typical_layout.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(ASAP7_DIR) ROUTED_DEF=$(ROUTED_DEF) SPEF=$(SIGNOFF_RUN_DIR)/parasitics/TT.spef \
	  ACTIVITY=$(SIGNOFF_RUN_DIR)/activity/activity.tcl OUT=$@ \
	  $(POWER_TIMER) -no_splash -no_init -threads 2 -exit scripts/register_clock_power.tcl > $@.log 2>&1; \
	  status=$$?; grep "^CLOCK PIN POWER" $@.log; exit $$status

# Both reports are written even when the first fails.
cell-classes: $(CLOCK_PIN_POWER)
	POWER_TSV=$(POWER_TSV) OUT=$(FLOW_WORK)/reports/cell_classes.csv $(CELL_CLASSES) \
	  > $(FLOW_WORK)/reports/cell_classes.log 2>&1; status=$$?; \
	  grep -v -e "^read " -e "^generated" -e "^\[" $(FLOW_WORK)/reports/cell_classes.log \
	  > $(FLOW_WORK)/reports/cell_classes.rpt; \
	  cat $(FLOW_WORK)/reports/cell_classes.rpt; \
	  ACTIVITY=$(SIGNOFF_RUN_DIR)/activity/activity.tcl OUT=$(FLOW_WORK)/reports/clock_gating.csv $(CLOCK_GATING) \
	  > $(FLOW_WORK)/reports/clock_gating.log 2>&1 || status=1; \
	  grep -v -e "^\[" $(FLOW_WORK)/reports/clock_gating.log > $(FLOW_WORK)/reports/clock_gating.rpt; \
	  tclsh scripts/gated_share.tcl $(FLOW_WORK)/reports/clock_gating.csv $(GATED_SHARE_MIN) \
	  >> $(FLOW_WORK)/reports/clock_gating.rpt || status=1; \
	  cat $(FLOW_WORK)/reports/clock_gating.rpt; exit $$status

# A power list without the row of one register must fail, and so must a hold buffer that drives nothing.
cell-classes-bad: $(CLOCK_PIN_POWER)
	rm -rf $(FLOW_WORK)/cell_classes_bad && mkdir -p $(FLOW_WORK)/cell_classes_bad
	sed -f tests/cases/power_row_missing.sed $(POWER_TSV) > $(FLOW_WORK)/cell_classes_bad/instances.tsv
	! cmp -s $(POWER_TSV) $(FLOW_WORK)/cell_classes_bad/instances.tsv
	! POWER_TSV=$(FLOW_WORK)/cell_classes_bad/instances.tsv OUT=$(FLOW_WORK)/cell_classes_bad/cell_classes.csv \
	  $(CELL_CLASSES) > $(FLOW_WORK)/cell_classes_bad/cell_classes.log 2>&1
	grep -F 'CLASSES FAIL: instance u_apb.apb_prdata[0]$$_SDFFE_PP0P_ (' $(FLOW_WORK)/cell_classes_bad/cell_classes.log
	test ! -e $(FLOW_WORK)/cell_classes_bad/cell_classes.csv
	! BREAK_CLASSES=tests/cases/hold_chain_open.tcl POWER_TSV=$(POWER_TSV) \
	  OUT=$(FLOW_WORK)/cell_classes_bad/hold_chain_open.csv $(CELL_CLASSES) \
	  > $(FLOW_WORK)/cell_classes_bad/hold_chain_open.log 2>&1
	grep "^broken: hold[0-9]* drives nothing" $(FLOW_WORK)/cell_classes_bad/hold_chain_open.log
	grep "CLASSES FAIL: the hold-buffer loads through buffers count [0-9]* of the [0-9]* hold buffers, first hold" \
	  $(FLOW_WORK)/cell_classes_bad/hold_chain_open.log
	test ! -e $(FLOW_WORK)/cell_classes_bad/hold_chain_open.csv

# A workload activity without the clock pin of one gated register must fail the clock gating table, and a
# table with too few registers behind a gate must fail the share.
clock-gating-bad: $(CLOCK_PIN_POWER)
	rm -rf $(FLOW_WORK)/clock_gating_bad && mkdir -p $(FLOW_WORK)/clock_gating_bad
	sed -f tests/cases/clock_pin_activity_missing.sed $(SIGNOFF_RUN_DIR)/activity/activity.tcl \
	  > $(FLOW_WORK)/clock_gating_bad/activity.tcl
	! cmp -s $(SIGNOFF_RUN_DIR)/activity/activity.tcl $(FLOW_WORK)/clock_gating_bad/activity.tcl
	! ACTIVITY=$(FLOW_WORK)/clock_gating_bad/activity.tcl OUT=$(FLOW_WORK)/clock_gating_bad/clock_gating.csv \
	  $(CLOCK_GATING) > $(FLOW_WORK)/clock_gating_bad/clock_gating.log 2>&1
	grep -F 'CLOCK GATING FAIL: register clock pin u_inv_bank.queue[1][76]$$_DFFE_PP_.CLK has no activity' \
	  $(FLOW_WORK)/clock_gating_bad/clock_gating.log
	test ! -e $(FLOW_WORK)/clock_gating_bad/clock_gating.csv
	sed -f tests/cases/gated_share_low.sed $(FLOW_WORK)/reports/clock_gating.csv > $(FLOW_WORK)/clock_gating_bad/share.csv
	! cmp -s $(FLOW_WORK)/reports/clock_gating.csv $(FLOW_WORK)/clock_gating_bad/share.csv
	! tclsh scripts/gated_share.tcl $(FLOW_WORK)/clock_gating_bad/share.csv $(GATED_SHARE_MIN) \
	  > $(FLOW_WORK)/clock_gating_bad/share.log 2>&1
	grep "^GATED SHARE FAIL: 9000 of [0-9]* registers on clk behind a clock gate" $(FLOW_WORK)/clock_gating_bad/share.log

# Sign-off: the whole flow to GDS, the sign-off command, then the checks that it does not make, for
# release 1.4 and then for the three functional ECOs on its layout (eco/eco.mk, eco/eco2.mk, eco/eco3.mk).
# SIGNOFF_ARGS passes options to the command, such as --record for the run that renews runs/signoff.csv.
# Each own check runs even when an earlier one failed, and the target fails if any did.
FINAL_NETLIST := $(RESULTS)/6_final.v
SIGNOFF_ARGS  ?=

signoff: $(RESULTS)/6_final.gds
	status=0; \
	signoff run signoff/giu.toml $(SIGNOFF_ARGS) || status=1; \
	for check in check-floorplan check-route clock-report check-xstate; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory check-slvt SLVT_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory check-scan-shift SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory equivalence-final FINAL_EQ_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-eco2 || status=1; \
	$(MAKE) --no-print-directory signoff-eco3 || status=1; \
	exit $$status

# Hand-off views of the routed block: GDS, LEF, Liberty by corner, netlist, SPEF by corner and SDC by
# mode. They are written from the final database and from the sign-off run's extraction, which must
# both exist already. The target checks for them and does not rebuild the layout.
HANDOFF         := $(BUILD)/handoff
HANDOFF_CHECK   := $(HANDOFF)/check
SIGNOFF_OUT     := $(BUILD)/signoff/giu
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift capture
TIMER           ?= sta
LEF_READER      ?= openroad
GDS_READER      ?= klayout
TECH_LEF        := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
SDC_WRITER      ?= openroad

# The views' constraints: the release's, or an ECO level's patched copy
VIEWS_CONSTRAINTS ?= constraints

HANDOFF_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/parasitics/$(corner).spef)
HANDOFF_VIEWS = giu.gds giu.lef giu.v precoder_pins.csv $(foreach mode,$(HANDOFF_MODES),giu_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),giu_$(corner).lib giu_$(corner).spef) giu_scan.def giu_scan_chains.txt
HANDOFF_SETTINGS = RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DESIGN_DIR=flow \
  HANDOFF_SCRIPTS=scripts VIEWS_DIR=$(HANDOFF) VIEWS_SDC=$(VIEWS_CONSTRAINTS)/giu_views.sdc

# Each mode's SDC is written with every budget and exception resolved, from one session that holds
# all corners. The memories are left out of the mean clock arrival only where their LEF is read, which
# sta cannot do, so openroad writes it. The modes run side by side on one thread each.
SDC_WORK     = $(BUILD)/handoff_sdc
SDC_SETTINGS = CORNERS="$(HANDOFF_CORNERS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NETLIST=$(HANDOFF)/giu.v \
  SPEF_DIR=$(SIGNOFF_OUT)/parasitics VIEWS_DIR=$(HANDOFF) WORK_DIR=$(SDC_WORK)

handoff:
	@for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "make handoff: $$file is missing or empty (make gds, then the sign-off run)" >&2; exit 1; }; \
	done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs
	cp $(RESULTS)/6_final.gds $(HANDOFF)/giu.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/giu.v
	cp doc/precoder_pins.csv $(HANDOFF)/
	SCAN_ODB=$(RESULTS)/6_final.odb SCAN_VIEW_DIR=$(HANDOFF) $(SCAN_VIEW_WRITER) > $(HANDOFF)/logs/scan_view.log 2>&1
	for corner in $(HANDOFF_CORNERS); do cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $(HANDOFF)/giu_$$corner.spef; done
	rm -rf $(SDC_WORK) && mkdir -p $(SDC_WORK)
	status=0; pids=; \
	for mode in $(HANDOFF_MODES); do \
	  MODE=$$mode MODE_SDC=$(VIEWS_CONSTRAINTS)/giu_$$mode.sdc $(SDC_SETTINGS) \
	    $(SDC_WRITER) -no_splash -no_init -threads 1 -exit scripts/handoff_sdc.tcl > $(HANDOFF)/logs/sdc_$$mode.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -e "^sdc" -e "^HANDOFF" $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/logs/sdc_$(mode).log); \
	exit $$status
	$(HANDOFF_SETTINGS) $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/write_lef.tcl \
	  > $(HANDOFF)/logs/lef.log 2>&1
	for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$corner SPEF_DIR=$(SIGNOFF_OUT)/parasitics $(HANDOFF_SETTINGS) \
	    $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/write_views.tcl \
	    > $(HANDOFF)/logs/liberty_$$corner.log 2>&1 || exit 1; \
	done
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF)/$$view || { echo "make handoff: view $$view is missing or empty" >&2; exit 1; }; \
	done
	ls -l $(HANDOFF)
	$(MAKE) --no-print-directory handoff-check

# Each view read back by the tool that uses it: the LEF with the technology LEF, the GDS, the scan chains
# on the routed DEF, the netlist with each corner's SPEF and each mode's SDC, and each corner's Liberty
# as one cell in a wrapper. Every read-back runs even when an earlier one failed, and the target fails if
# any did.
CHECK_VIEWS ?= $(HANDOFF)
HANDOFF_CHECK_SETTINGS = VIEWS_DIR=$(CHECK_VIEWS) CHECK_DIR=$(HANDOFF_CHECK) NETLIST=$(HANDOFF)/giu.v \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS_SDC=$(VIEWS_CONSTRAINTS)/giu_views.sdc
LEF_CHECK = TECH_LEF=$(TECH_LEF) ROUTED_DEF=$(RESULTS)/6_final.def PRECODER_PINS=doc/precoder_pins.csv \
  $(HANDOFF_CHECK_SETTINGS) \
  $(LEF_READER) -no_splash -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_lef.tcl
MODEL_CHECK = ROUTED_DEF=$(RESULTS)/6_final.def $(HANDOFF_CHECK_SETTINGS) $(TIMER) -no_splash -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_model.tcl
SCAN_CHECK = TECH_LEF=$(TECH_LEF) ROUTED_DEF=$(RESULTS)/6_final.def $(HANDOFF_CHECK_SETTINGS) \
  $(LEF_READER) -no_splash -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_scan.tcl
SDC_CHECK = $(HANDOFF_CHECK_SETTINGS) SIGNOFF_DIR=$(SIGNOFF_OUT) \
  $(TIMER) -no_splash -no_init -threads 1 -exit scripts/handoff_sdc_check.tcl

handoff-check:
	rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	status=0; \
	$(LEF_CHECK) > $(HANDOFF_CHECK)/lef.log 2>&1 || status=1; \
	grep -h -e "^lef:" -e "^HANDOFF" $(HANDOFF_CHECK)/lef.log; \
	$(GDS_READER) -b -r scripts/handoff_gds.py -rd gds=$(HANDOFF)/giu.gds -rd lef=$(HANDOFF)/giu.lef \
	  > $(HANDOFF_CHECK)/gds.log 2>&1 || status=1; \
	grep -h -e "^gds:" -e "^HANDOFF" $(HANDOFF_CHECK)/gds.log; \
	$(SCAN_CHECK) > $(HANDOFF_CHECK)/scan.log 2>&1 || status=1; \
	grep -h -e "^scan:" -e "^HANDOFF" $(HANDOFF_CHECK)/scan.log; \
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    CORNER=$$corner MODE=$$mode $(HANDOFF_CHECK_SETTINGS) \
	      $(TIMER) -no_splash -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_netlist.tcl \
	      > $(HANDOFF_CHECK)/netlist_$${corner}_$$mode.log 2>&1 || status=1; \
	    grep -h -e "^netlist" -e "^HANDOFF" $(HANDOFF_CHECK)/netlist_$${corner}_$$mode.log; \
	  done; \
	  CORNER=$$corner $(MODEL_CHECK) > $(HANDOFF_CHECK)/model_$$corner.log 2>&1 || status=1; \
	  grep -h -e "^model" -e "^HANDOFF" $(HANDOFF_CHECK)/model_$$corner.log; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	  pids=; \
	  for mode in $(HANDOFF_MODES); do \
	    CORNER=$$corner MODE=$$mode $(SDC_CHECK) > $(HANDOFF_CHECK)/sdc_$${corner}_$$mode.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for mode in $(HANDOFF_MODES); do grep -h -e "^sdc" -e "^HANDOFF" $(HANDOFF_CHECK)/sdc_$${corner}_$$mode.log; done; \
	done; \
	for log in $(HANDOFF_CHECK)/*.log; do \
	  grep -q "^HANDOFF PASS" $$log || { echo "make handoff-check: no pass in $$log" >&2; status=1; }; \
	done; \
	exit $$status

# A LEF without one pin, a Liberty without its cell, an empty Liberty, a Liberty whose area is not the
# footprint, a chain list with two flops swapped and an SDC that sources a file must each fail their
# read-back.
handoff-check-bad: CHECK_VIEWS = $(HANDOFF_CHECK)/bad
handoff-check-bad:
	rm -rf $(HANDOFF_CHECK)/bad && mkdir -p $(HANDOFF_CHECK)/bad
	sed -f tests/cases/lef_pin_missing.sed $(HANDOFF)/giu.lef > $(HANDOFF_CHECK)/bad/giu.lef
	! $(LEF_CHECK) > $(HANDOFF_CHECK)/bad/lef.log 2>&1
	grep "HANDOFF FAIL lef: port pc_req_last of the netlist has no pin" $(HANDOFF_CHECK)/bad/lef.log
	sed -f tests/cases/liberty_no_cell.sed $(HANDOFF)/giu_SS.lib > $(HANDOFF_CHECK)/bad/giu_SS.lib
	! CORNER=SS $(MODEL_CHECK) > $(HANDOFF_CHECK)/bad/model_SS.log 2>&1
	grep "HANDOFF FAIL model SS: no cell giu" $(HANDOFF_CHECK)/bad/model_SS.log
	: > $(HANDOFF_CHECK)/bad/giu_TT.lib
	! CORNER=TT $(MODEL_CHECK) > $(HANDOFF_CHECK)/bad/model_TT.log 2>&1
	grep "HANDOFF FAIL model TT: .* is missing or empty" $(HANDOFF_CHECK)/bad/model_TT.log
	sed -f tests/cases/liberty_area_cells.sed $(HANDOFF)/giu_FF.lib > $(HANDOFF_CHECK)/bad/giu_FF.lib
	! CORNER=FF $(MODEL_CHECK) > $(HANDOFF_CHECK)/bad/model_FF.log 2>&1
	grep "HANDOFF FAIL model FF: area 38450.9[0-9]* um2 is not the footprint of the L" $(HANDOFF_CHECK)/bad/model_FF.log
	cp $(HANDOFF)/giu_scan.def $(HANDOFF_CHECK)/bad/
	sed -f tests/cases/scan_view_swapped.sed $(HANDOFF)/giu_scan_chains.txt > $(HANDOFF_CHECK)/bad/giu_scan_chains.txt
	! $(SCAN_CHECK) > $(HANDOFF_CHECK)/bad/scan.log 2>&1
	grep "HANDOFF FAIL scan: chain_2 holds another order" $(HANDOFF_CHECK)/bad/scan.log
	ln -s $(abspath $(HANDOFF))/giu.v $(abspath $(HANDOFF))/giu_SS.spef $(HANDOFF_CHECK)/bad/
	sed -f tests/cases/sdc_sources_common.sed $(HANDOFF)/giu_func.sdc > $(HANDOFF_CHECK)/bad/giu_func.sdc
	! CORNER=SS MODE=func $(SDC_CHECK) > $(HANDOFF_CHECK)/bad/sdc_SS_func.log 2>&1
	grep "HANDOFF FAIL sdc SS func: line [0-9]* reads another file (source giu_common.sdc)" \
	  $(HANDOFF_CHECK)/bad/sdc_SS_func.log

# Each corner's model against the flat netlist with that corner's SPEF, port group by port group, under
# the views' constraints with every budget against the clock at its port. It reports and does not judge;
# a session that cannot run fails. About three minutes a corner on two threads.
CORRELATE_DIR := $(HANDOFF)/correlate
CORRELATE = CORRELATE_DIR=$(CORRELATE_DIR) VIEWS_DIR=$(HANDOFF) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  VIEWS_SDC=$(VIEWS_CONSTRAINTS)/giu_views.sdc $(TIMER) -no_splash -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_correlate.tcl

.PHONY: handoff-correlate
handoff-correlate:
	rm -rf $(CORRELATE_DIR) && mkdir -p $(CORRELATE_DIR)
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  for side in netlist model; do \
	    CORNER=$$corner SIDE=$$side $(CORRELATE) > $(CORRELATE_DIR)/$${side}_$$corner.log 2>&1 || status=1; \
	    grep -h "^HANDOFF" $(CORRELATE_DIR)/$${side}_$$corner.log || { echo "make handoff-correlate: no verdict in $${side}_$$corner.log" >&2; status=1; }; \
	  done; \
	done; \
	grep -h "^correlation " $(foreach corner,$(HANDOFF_CORNERS),$(CORRELATE_DIR)/model_$(corner).log) | awk '!seen[$$0]++'; \
	grep -h "^correlate .* largest difference" $(foreach corner,$(HANDOFF_CORNERS),$(CORRELATE_DIR)/model_$(corner).log); \
	exit $$status

# Hold at FF in every mode on one routed layout: the ECO stage's view as it reads today (both corners, the
# three modes, constraints before its own SPEF), the same with the constraints read after that SPEF, and
# sign-off's view (one corner and mode, sign-off's SPEF and flop libraries) in openroad. The sign-off run
# must exist already. The sign-off views run on one thread beside the others and take most of the
# 20 minutes.
FLOW_SIGNOFF_LAYOUT  ?= $(RESULTS)/5_4_eco.odb
FLOW_SIGNOFF_SPEF    ?= $(RESULTS)/5_4_eco_after.spef
FLOW_SIGNOFF_DIR     ?= $(BUILD)/signoff/giu
FLOW_SIGNOFF_TIMER   ?= openroad
FLOW_SIGNOFF_THREADS ?= 2
FLOW_SIGNOFF_MODES   := func shift capture
FLOW_SIGNOFF_OUT     := $(FLOW_WORK)/reports/flow_signoff_hold
FLOW_SIGNOFF_INPUTS   = $(FLOW_SIGNOFF_LAYOUT) $(FLOW_SIGNOFF_SPEF) $(FLOW_SIGNOFF_DIR)/layout/final.odb \
  $(FLOW_SIGNOFF_DIR)/parasitics/FF.spef
FLOW_SIGNOFF_ECO      = PLATFORM_DIR=$(ASAP7_DIR) SIDE=min REPORT_CORNER=fast SLACK_BELOW=60 CORNERS="slow fast" \
  TEST_MODES=1 LAYOUT=$(FLOW_SIGNOFF_LAYOUT) SPEF=$(FLOW_SIGNOFF_SPEF) \
  $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_SIGNOFF_THREADS) scripts/flow_signoff.tcl
FLOW_SIGNOFF_VIEW     = PLATFORM_DIR=$(ASAP7_DIR) SIDE=min SLACK_BELOW=60 CORNERS=fast SPEF_FIRST=1 \
  LAYOUT=$(FLOW_SIGNOFF_DIR)/layout/final.odb SPEF=$(FLOW_SIGNOFF_DIR)/parasitics/FF.spef \
  SEQ_DIR=$(FLOW_SIGNOFF_DIR)/liberty$(ASAP7_DIR)/lib/NLDM \
  $(FLOW_SIGNOFF_TIMER) -exit -no_init -threads 1 scripts/flow_signoff.tcl

.PHONY: flow-signoff-hold
flow-signoff-hold:
	@for file in $(FLOW_SIGNOFF_INPUTS); do \
	  test -s $$file || { echo "make flow-signoff-hold: $$file is missing or empty" >&2; exit 1; }; \
	done
	rm -rf $(FLOW_SIGNOFF_OUT) && mkdir -p $(FLOW_SIGNOFF_OUT)
	status=0; \
	( failed=0; \
	  for mode in $(FLOW_SIGNOFF_MODES); do \
	    MODE=$$mode OUTPUT=$(FLOW_SIGNOFF_OUT)/signoff_$$mode $(FLOW_SIGNOFF_VIEW) \
	      > $(FLOW_SIGNOFF_OUT)/signoff_$$mode.log 2>&1 || failed=1; \
	  done; exit $$failed ) & signoff_pid=$$!; \
	for mode in $(FLOW_SIGNOFF_MODES); do \
	  MODE=$$mode OUTPUT=$(FLOW_SIGNOFF_OUT)/eco_$$mode $(FLOW_SIGNOFF_ECO) \
	    > $(FLOW_SIGNOFF_OUT)/eco_$$mode.log 2>&1 || status=1; \
	  MODE=$$mode SPEF_FIRST=1 OUTPUT=$(FLOW_SIGNOFF_OUT)/eco_after_$$mode $(FLOW_SIGNOFF_ECO) \
	    > $(FLOW_SIGNOFF_OUT)/eco_after_$$mode.log 2>&1 || status=1; \
	done; \
	wait $$signoff_pid || status=1; \
	for log in $(FLOW_SIGNOFF_OUT)/*.log; do \
	  grep -H "^worst_min" $$log || { echo "make flow-signoff-hold: no slack in $$log" >&2; status=1; }; \
	done; \
	exit $$status

# Coverage and mutants on the bench without the runs that signoff/pending lists as misses, which stop
# those two checks while they fail
IN_RANGE := $(BUILD)/in_range
IN_RANGE_ROOT := $(IN_RANGE)/root
IN_RANGE_LINKS := constraints doc flow model models rtl scripts tb tests tools

# The run starts in a project root of its own. Its pending list leaves out the coverage and mutant
# rows, because with the misses left out nothing may stay open in those two checks, and the sign-off
# command fails a pending row under which nothing fails.
coverage-in-range:
	rm -rf $(IN_RANGE) && mkdir -p $(IN_RANGE_ROOT)/signoff
	for entry in $(IN_RANGE_LINKS); do ln -s $(CURDIR)/$$entry $(IN_RANGE_ROOT)/$$entry; done
	ln -s $(CURDIR)/signoff/giu.toml $(CURDIR)/signoff/giu.limits.toml $(IN_RANGE_ROOT)/signoff/
	grep -v -e "^giu:coverage:" -e "^giu:mutants:" signoff/pending > $(IN_RANGE_ROOT)/signoff/pending
	python3 -c 'import json, re, sys; \
	  misses = re.findall(r"^giu:bench:run/(\S+)", open("signoff/pending").read(), re.M); \
	  design = json.load(open("design.json")); \
	  runs = design["bench"]["plusargs"]; \
	  kept = [run for run in runs if run.lstrip("+").replace(" +", ",") not in misses]; \
	  print("bench runs left out:", ", ".join(sorted(set(runs) - set(kept))) or "none"); \
	  design["bench"]["plusargs"] = kept; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $(IN_RANGE_ROOT)/design.json
	cd $(IN_RANGE_ROOT) && signoff run signoff/giu.toml --only coverage,mutants -j $(NUM_CORES) \
	  --out $(abspath $(BUILD))/signoff/in_range

# Continuous integration
# The in-range coverage and mutant run and the ECO level's checks go beside the layout steps, to keep CI
# inside its time limit: in series after them, on a loaded machine, CI took 21 min 29 s. Output is
# grouped by step.
CI_IN_RANGE_CORES ?= 6

ci:
	signoff run signoff/giu.toml --only lock,design,bench
	$(MAKE) --no-print-directory -j 5 --output-sync=recurse ci-in-range ci-layout ci-eco ci-eco2 ci-eco3

# The ECO levels' lock, design and bench checks, on the patched copies
ci-eco:
	$(MAKE) --no-print-directory eco-src
	signoff run signoff/giu_eco.toml --only lock,design,bench

ci-eco2:
	$(MAKE) --no-print-directory eco2-src
	signoff run signoff/giu_eco2.toml --only lock,design,bench

ci-eco3:
	$(MAKE) --no-print-directory eco3-src
	signoff run signoff/giu_eco3.toml --only lock,design,bench

ci-in-range:
	$(MAKE) coverage-in-range NUM_CORES=$(CI_IN_RANGE_CORES)

ci-layout:
	$(MAKE) place
	$(MAKE) equivalence-place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	tclsh scripts/precoder_pins.tcl | diff - doc/precoder_pins.csv

# Proof that the sequencer captures staging read data only after a cycle with the read enabled,
# so a read enable held high changes no captured word. The bad case must give a counterexample.
# The proof turns the sequencer's clock gates into load enables, from its own model of the kit's
# gate cell, because the solver takes a single clock.
PROOF_WORK := $(BUILD)/formal
PROOF_STAGING_FILES := tests/formal/staging_read_check.sv tests/formal/staging_read.sby rtl/giu_icg.v \
  tests/formal/clock_gate_cell.v

prove-staging-read:
	rm -rf $(PROOF_WORK)/staging && mkdir -p $(PROOF_WORK)/staging
	cp rtl/giu_seq.v $(PROOF_STAGING_FILES) $(PROOF_WORK)/staging/
	cd $(PROOF_WORK)/staging && sby -f staging_read.sby > sby.log 2>&1
	grep -q "DONE (PASS" $(PROOF_WORK)/staging/sby.log

prove-staging-read-bad:
	rm -rf $(PROOF_WORK)/staging_bad && mkdir -p $(PROOF_WORK)/staging_bad
	sed -f tests/cases/staging_capture_unread.sed rtl/giu_seq.v > $(PROOF_WORK)/staging_bad/giu_seq.v
	! cmp -s rtl/giu_seq.v $(PROOF_WORK)/staging_bad/giu_seq.v
	cp $(PROOF_STAGING_FILES) $(PROOF_WORK)/staging_bad/
	! (cd $(PROOF_WORK)/staging_bad && sby -f staging_read.sby > sby.log 2>&1)
	grep -q "DONE (FAIL" $(PROOF_WORK)/staging_bad/sby.log

# Releases 1.5 to 1.7, the functional ECOs
include eco/eco.mk
include eco/eco2.mk
include eco/eco3.mk
