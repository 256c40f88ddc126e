# Own checks that need no particular tool

SLVT_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: check-slvt check-slvt-bad
check-slvt: $(SLVT_NETLIST)
	tclsh scripts/check_slvt.tcl $(SLVT_NETLIST)

check-slvt-bad: $(SLVT_NETLIST)
	@mkdir -p $(CHECK_DIR)
	sed -f tests/cases/slvt_all.sed $(SLVT_NETLIST) > $(CHECK_DIR)/slvt_all.v
	! tclsh scripts/check_slvt.tcl $(CHECK_DIR)/slvt_all.v > $(CHECK_DIR)/slvt_all.log 2>&1
	grep "SLVT FAIL" $(CHECK_DIR)/slvt_all.log

# Port traces against release 1.3
# Every bench run is simulated on the working tree's RTL and on the RTL of the reference commit, both
# with the testbench and vectors of the working tree, and the two traces of the output ports must
# agree at every rising edge of clk and pclk. A run that fails its own checks is compared all the same.
TRACE_REFERENCE ?= cf3d4d6
TRACE_DIR       := $(BUILD)/trace
TRACE_SECONDS   ?= 600

# Source list of a version, from its own design.json
# Arguments: version folder
define trace_sources
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1] + "/design.json")); \
	  print("\n".join(design["files"] + ["models/" + name + ".v" for name in design["macros"]]))' \
	  $(1)/design > $(1)/design/sources.f
endef

# Bench runs, each of the form +test=NAME
define trace_run_list
	python3 -c 'import json, re, sys; \
	  runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	  names = [re.fullmatch(r"\+test=(\w+)", run) for run in runs]; \
	  runs and all(names) or sys.exit("bench runs must each be +test=NAME: " + " ".join(runs)); \
	  print(" ".join(name[1] for name in names))' > $(TRACE_DIR)/runs.txt
endef

# Arguments: folder, commit
define trace_commit
	rm -rf $(1) && mkdir -p $(1)/design
	git archive $(2) design.json rtl models | tar -x -C $(1)/design
	$(call trace_sources,$(1))
endef

# Arguments: folder
define trace_working_tree
	rm -rf $(1) && mkdir -p $(1)/design
	cp -r design.json rtl models $(1)/design/
	$(call trace_sources,$(1))
endef

# One run of one version, as a stamp holding the simulator's exit status, which the comparison reads.
# A run keeps more than one core busy, so three go side by side on a share of four.
TRACE_JOBS   ?= 3
TRACE_STATUS = $(foreach version,$(TRACE_VERSIONS),$(foreach run,$(TRACE_RUNS),$(TRACE_DIR)/$(version)/$(run).status))

$(TRACE_DIR)/%.status:
	timeout $(TRACE_SECONDS) $(call trace_run,$(TRACE_DIR)/$(*D),$(*F)) > $(TRACE_DIR)/$*.log 2>&1; \
	  echo $$? > $@

.PHONY: trace-runs trace-compare trace-compare-bad
trace-runs: $(TRACE_STATUS)

trace-compare:
	mkdir -p $(TRACE_DIR)
	$(trace_run_list)
	$(call trace_commit,$(TRACE_DIR)/reference,$(TRACE_REFERENCE))
	$(call trace_working_tree,$(TRACE_DIR)/current)
	$(MAKE) --no-print-directory -j $(TRACE_JOBS) trace-runs TRACE_VERSIONS="reference current" \
	  TRACE_RUNS="$$(cat $(TRACE_DIR)/runs.txt)"
	set -o pipefail; tclsh scripts/trace_compare.tcl $(TRACE_DIR)/reference $(TRACE_DIR)/current \
	  $$(cat $(TRACE_DIR)/runs.txt) | tee $(TRACE_DIR)/compare.txt

# sts_busy delayed by one clk cycle in a copy of the working tree's RTL must fail the comparison at
# that port. The bench tolerates the delay, so the runs finish and only the traces can tell.
trace-compare-bad:
	mkdir -p $(TRACE_DIR)/bad
	$(trace_run_list)
	$(call trace_commit,$(TRACE_DIR)/bad/reference,$(TRACE_REFERENCE))
	$(call trace_working_tree,$(TRACE_DIR)/bad/planted)
	sed -f tests/cases/trace_busy_late.sed rtl/giu.v > $(TRACE_DIR)/bad/planted/design/rtl/giu.v
	! cmp -s rtl/giu.v $(TRACE_DIR)/bad/planted/design/rtl/giu.v
	$(MAKE) --no-print-directory -j $(TRACE_JOBS) trace-runs TRACE_VERSIONS="bad/reference bad/planted" \
	  TRACE_RUNS="$$(cat $(TRACE_DIR)/runs.txt)"
	! tclsh scripts/trace_compare.tcl $(TRACE_DIR)/bad/reference $(TRACE_DIR)/bad/planted \
	  $$(cat $(TRACE_DIR)/runs.txt) > $(TRACE_DIR)/bad/compare.txt
	cat $(TRACE_DIR)/bad/compare.txt
	grep -q "^TRACE FAIL [a-z_]*: first difference at clk cycle [0-9]* ([0-9.]* ns), port sts_busy$$" \
	  $(TRACE_DIR)/bad/compare.txt
	! grep "^TRACE FAIL [a-z_]*: " $(TRACE_DIR)/bad/compare.txt | grep -v "port sts_busy$$"

# Reduce unit testbench
UNIT_JOBS ?= 2
export UNIT_JOBS

.PHONY: unit-reduce unit-reduce-bad
unit-reduce:
	BUILD_DIR=$(abspath $(BUILD))/core-unit tests/unit/run_core.sh reduce_tb

# Without the reset of lmax_or, the bits of the job cut by the core reset must raise the LMAX of
# the next job, and the testbench must fail on that value alone.
LMAX_RESET_LOST := $(abspath $(CHECK_DIR))/lmax_reset_lost

unit-reduce-bad:
	rm -rf $(LMAX_RESET_LOST) && mkdir -p $(LMAX_RESET_LOST)
	cp -r rtl $(LMAX_RESET_LOST)/rtl
	sed -f tests/cases/lmax_reset_lost.sed rtl/giu_reduce.v > $(LMAX_RESET_LOST)/rtl/giu_reduce.v
	! cmp -s rtl/giu_reduce.v $(LMAX_RESET_LOST)/rtl/giu_reduce.v
	! RTL_DIR=$(LMAX_RESET_LOST)/rtl BUILD_DIR=$(LMAX_RESET_LOST)/build tests/unit/run_core.sh reduce_tb \
	  > $(LMAX_RESET_LOST)/run.log 2>&1
	cat $(LMAX_RESET_LOST)/run.log
	grep -q "^FAIL lmax_value [0-9]*, want [0-9]* (job after the core reset)$$" $(LMAX_RESET_LOST)/run.log
	test $$(grep -c "^FAIL" $(LMAX_RESET_LOST)/run.log) -eq 3
