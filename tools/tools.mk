# Tool commands, and the recipes that call them

SYNTHESIS    := gatesyn
OPENROAD_EXE := $(shell command -v laypnr)
EQUIVALENCE  := eqcheck
SIMULATOR    := poppy
export OPENROAD_EXE

# Options of the place-and-route tool that the clock tree and routing stages use
CTS_SKEW_OPTION    := -max_skew
CLOCK_REBALANCE    ?= repair_clock_tree -no_timing -rounds 4
NET_LAYERS_COMMAND := set_net_routing -layers
ESTIMATE_RULES     := $(abspath tools/estimates.tcl)
export CTS_SKEW_OPTION CLOCK_REBALANCE NET_LAYERS_COMMAND
export GIU_ESTIMATE_RULES := $(ESTIMATE_RULES)

LANES         ?= 4
BUILD         ?= build
SYNTH_DIR     ?= $(BUILD)/synth
CHECK_DIR     ?= $(BUILD)/checks
SYNTH_THREADS ?= 4
EQ_THREADS    ?= 4

RTL_FILES     := $(sort $(wildcard rtl/*.v))
MACRO_MODELS  := models/fakeram_256x128.v models/fakeregfile_128x64.v
SYNTH_NETLIST := $(SYNTH_DIR)/giu.v
SYNTH_SDC     := $(SYNTH_DIR)/giu.sdc
FUNC_SDC      ?= constraints/giu_func.sdc

ASAP7_DIR     := $(FLOW_HOME)/platforms/asap7
SLOW_LIBS     := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
                   $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS    := $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
CELL_MODELS   := $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# Synthesis
# A change of LANES or of the constraints file alone must also rebuild the netlist. The results take
# the time at which synthesis started, so a source saved while it ran is still seen as newer.
SYNTH_SETTINGS := lanes=$(LANES) sdc=$(FUNC_SDC)

$(SYNTH_DIR)/settings: FORCE
	@mkdir -p $(@D)
	@echo '$(SYNTH_SETTINGS)' | cmp -s - $@ || echo '$(SYNTH_SETTINGS)' > $@

$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(call stamped,$(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc)) \
                              $(SYNTH_DIR)/settings
	rm -rf $(SYNTH_DIR)/stages
	date +%s.%N > $(SYNTH_DIR)/started
	set -o pipefail; $(SYNTHESIS) tools/synth.tcl $(SYNTH_SETTINGS) out=$(SYNTH_DIR) threads=$(SYNTH_THREADS) \
	  2>&1 | tee $(SYNTH_DIR)/synth.log
	touch -d @$$(cat $(SYNTH_DIR)/started) $(SYNTH_NETLIST) $(SYNTH_SDC)
	@cat $(SYNTH_DIR)/units.txt

# Equivalence
# The checker refuses inputs in its own folder and paths through links, so each job runs in the real
# folder with its inputs in in/ below. Scan stays off (scan_en held low) and the two clocks are
# asynchronous, so the pulse rule is off and crossings are left to the crossing check. Where the
# reference holds an unknown (a read past the end of a vector, say), golden_x becomes dont_care, as the
# checker asks, and the verdict line names it.
# Arguments: folder, netlist, extra words for the reference
define equivalence_job
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTHESIS) ref --top giu $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) -G LANES=$(LANES) $(3) \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(RTL_FILES) > $(1)/ref.log 2>&1
	cp $(2) $(1)/in/giu.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	@golden_x=free; \
	grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings && golden_x=dont_care; \
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/giu.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'giu'"; \
	  echo "verilog_design2_top: 'giu'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'" ) > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml > verdict.txt 2>&1; \
	  status=$$?; grep -h "Verdict" verdict.txt; exit $$status
endef

space := $(subst ,, )
comma := ,

.PHONY: equivalence-synth equivalence-place
equivalence-synth: $(SYNTH_NETLIST)
	$(call equivalence_job,$(SYNTH_DIR)/equiv,$(SYNTH_NETLIST),)

# The placed netlist carries the stitched chains, so scan_out is compared on neither side.
PLACED_NETLIST ?= $(BUILD)/flow/results/3_place.v
equivalence-place: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	mkdir -p $(CHECK_DIR)
	tclsh scripts/drop_output.tcl $(PLACED_NETLIST) scan_out $(CHECK_DIR)/placed_without_scan.v
	$(call equivalence_job,$(CHECK_DIR)/equiv_place,$(CHECK_DIR)/placed_without_scan.v,--remove-port scan_out)

# The final netlist, with its repair and hold buffers, proved equal to the RTL in full. The sign-off
# command's own check of the synthesized netlist leaves some product bits to random cycles.
FINAL_EQ_NETLIST ?= $(BUILD)/flow/results/6_final.v
FINAL_EQ_DIR     ?= $(CHECK_DIR)/equiv_final

.PHONY: equivalence-final equivalence-final-bad equivalence-final-bad-control
equivalence-final: $(FINAL_EQ_NETLIST) $(SYNTH_NETLIST)
	mkdir -p $(CHECK_DIR)
	tclsh scripts/drop_output.tcl $(FINAL_EQ_NETLIST) scan_out $(FINAL_EQ_DIR)_without_scan.v
	$(call equivalence_job,$(FINAL_EQ_DIR),$(FINAL_EQ_DIR)_without_scan.v,--remove-port scan_out)

# A lane product bit held at 0 is never passed, but ends undecided (exit 2) with no register relation found
equivalence-final-bad: $(FINAL_EQ_NETLIST) $(SYNTH_NETLIST)
	mkdir -p $(CHECK_DIR)
	sed -f tests/cases/product_bit_stuck.sed $(FINAL_EQ_NETLIST) > $(CHECK_DIR)/final_product_stuck.v
	! cmp -s $(FINAL_EQ_NETLIST) $(CHECK_DIR)/final_product_stuck.v
	! $(MAKE) --no-print-directory equivalence-final FINAL_EQ_NETLIST=$(CHECK_DIR)/final_product_stuck.v \
	  FINAL_EQ_DIR=$(CHECK_DIR)/equiv_final_bad > $(CHECK_DIR)/equiv_final_bad.log 2>&1
	grep -E "Verdict: .*\(exit [12]\)" $(CHECK_DIR)/equiv_final_bad.log

# An inverted sts_busy output must be disproved with a counterexample at that port (exit 1)
equivalence-final-bad-control: $(FINAL_EQ_NETLIST) $(SYNTH_NETLIST)
	mkdir -p $(CHECK_DIR)
	sed -f tests/cases/busy_output_inverted.sed $(FINAL_EQ_NETLIST) > $(CHECK_DIR)/final_busy_inverted.v
	! cmp -s $(FINAL_EQ_NETLIST) $(CHECK_DIR)/final_busy_inverted.v
	! $(MAKE) --no-print-directory equivalence-final FINAL_EQ_NETLIST=$(CHECK_DIR)/final_busy_inverted.v \
	  FINAL_EQ_DIR=$(CHECK_DIR)/equiv_final_bad_control > $(CHECK_DIR)/equiv_final_bad_control.log 2>&1
	grep "Verdict: NOT-EQUIVALENT (exit 1)" $(CHECK_DIR)/equiv_final_bad_control.log
	grep "equivalence-final] Error 1$$" $(CHECK_DIR)/equiv_final_bad_control.log
	grep "Found difference for PO: sts_busy " $(CHECK_DIR)/equiv_final_bad_control/equivalence.log

# Cell models for netlist simulation
# The kit ships Verilog for RVT only. The LVT and SLVT cells compute the same functions, so their models
# are the RVT ones under the other names, made in the build folder at run time.
$(CHECK_DIR)/cells_%.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	for file in $(CELL_MODELS); do \
	  sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$file; \
	done > $@

NETLIST_MODELS = $(MACRO_MODELS) $(CELL_MODELS) $(CHECK_DIR)/cells_L.v $(CHECK_DIR)/cells_SL.v

# Scan shift
# The testbench takes every chain's length, order and inversions from the scan view of the netlist's
# stage, through an include made from the view's chain list.
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_VIEW    ?= $(CHECK_DIR)/scan_$(basename $(notdir $(SCAN_NETLIST)))/giu_scan_chains.txt
SCAN_INPUTS  := $(SCAN_NETLIST) $(SCAN_VIEW) $(CHECK_DIR)/cells_L.v $(CHECK_DIR)/cells_SL.v

# Arguments: folder of the include, netlist
scan_shift = $(SIMULATOR) sim --top scan_shift_tb -nospecify --seed 1 +incdir+$(1) scripts/scan_shift_tb.v $(2) \
  $(NETLIST_MODELS)

.PHONY: scan-view check-scan-shift check-scan-shift-bad
scan-view: $(SCAN_VIEW)

check-scan-shift: $(SCAN_INPUTS)
	mkdir -p $(CHECK_DIR)/scan_include
	tclsh scripts/scan_view_tb.tcl $(SCAN_VIEW) $(CHECK_DIR)/scan_include/scan_view.vh
	$(call scan_shift,$(CHECK_DIR)/scan_include,$(SCAN_NETLIST))

# A view with two flops of chain 2 swapped, and a netlist with chain 3 cut at its input, must each fail.
check-scan-shift-bad: $(SCAN_INPUTS)
	rm -rf $(CHECK_DIR)/scan_swapped $(CHECK_DIR)/scan_cut && mkdir -p $(CHECK_DIR)/scan_swapped $(CHECK_DIR)/scan_cut
	sed -f tests/cases/scan_view_swapped.sed $(SCAN_VIEW) > $(CHECK_DIR)/scan_swapped/giu_scan_chains.txt
	! cmp -s $(SCAN_VIEW) $(CHECK_DIR)/scan_swapped/giu_scan_chains.txt
	tclsh scripts/scan_view_tb.tcl $(CHECK_DIR)/scan_swapped/giu_scan_chains.txt $(CHECK_DIR)/scan_swapped/scan_view.vh
	! $(call scan_shift,$(CHECK_DIR)/scan_swapped,$(SCAN_NETLIST)) > $(CHECK_DIR)/scan_swapped.log 2>&1
	grep "SCAN FAIL" $(CHECK_DIR)/scan_swapped.log
	grep -c "^chain 2 position 10[01]:" $(CHECK_DIR)/scan_swapped.log
	sed -f tests/cases/scan_chain_cut.sed $(SCAN_NETLIST) > $(CHECK_DIR)/scan_cut/giu.v
	! cmp -s $(SCAN_NETLIST) $(CHECK_DIR)/scan_cut/giu.v
	tclsh scripts/scan_view_tb.tcl $(SCAN_VIEW) $(CHECK_DIR)/scan_cut/scan_view.vh
	! $(call scan_shift,$(CHECK_DIR)/scan_cut,$(CHECK_DIR)/scan_cut/giu.v) > $(CHECK_DIR)/scan_chain_cut.log 2>&1
	grep "SCAN FAIL" $(CHECK_DIR)/scan_chain_cut.log
	grep "^chain 3: shift" $(CHECK_DIR)/scan_chain_cut.log

# Four-state reset check of the RTL
XSTATE_KIT = $(addprefix -v ,$(CELL_MODELS))

.PHONY: check-xstate check-xstate-bad
check-xstate:
	$(SIMULATOR) sim --top xstate_tb --seed 1 scripts/xstate_tb.sv $(RTL_FILES) $(MACRO_MODELS) $(XSTATE_KIT)

check-xstate-bad:
	mkdir -p $(CHECK_DIR)
	! $(SIMULATOR) sim --top xstate_tb --seed 1 scripts/xstate_tb.sv tests/cases/giu_reset_sync_stuck.v \
	  $(filter-out rtl/giu_reset_sync.v,$(RTL_FILES)) $(MACRO_MODELS) $(XSTATE_KIT) \
	  > $(CHECK_DIR)/xstate_bad.log 2>&1
	grep "XSTATE FAIL" $(CHECK_DIR)/xstate_bad.log

# Port trace of one bench run, with the testbench of the working tree
# Arguments: folder of an RTL version (its source list in design/sources.f), run name
trace_run = $(SIMULATOR) sim --top giu_trace_tb --seed 1 --threads 1 --build-threads 1 $(TRACE_RUN_OPTIONS) \
  -F $(1)/design/sources.f $(addprefix -v ,$(CELL_MODELS)) scripts/giu_trace_tb.sv tb/giu_tb.sv \
  +test=$(2) +trace=$(1)/$(2).trace
TRACE_RUN_OPTIONS ?=

# One bench run without a trace, on the same sources
# Arguments: folder of an RTL version (its source list in design/sources.f), run name
bench_run = $(SIMULATOR) sim --top giu_tb --seed 1 --threads 1 --build-threads 1 \
  -F $(1)/design/sources.f $(addprefix -v ,$(CELL_MODELS)) tb/giu_tb.sv +test=$(2)

# A line of the simulator's own report of $error, $fatal or a failed assertion, as a regular expression,
# and the option that ends a run at its first such report
SIMULATOR_ERROR_LINE := ^(ERROR|FATAL):
SIMULATOR_FIRST_ERROR_ENDS := --stop-after-errors 1

.PHONY: FORCE
FORCE:
