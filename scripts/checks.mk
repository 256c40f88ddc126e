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

.PHONY: trace-runs trace-compare trace-compare-bad trace-compare-qualified-bad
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

# Bit 0 of pc_rsp_data is inverted in two copies of the working tree's RTL, in one only while
# pc_rsp_valid is low and in the other only while it is high, and both go through run precoder beside
# the unmodified RTL. With -qualified the first copy must pass, although the plain comparison fails it
# at pc_rsp_data, and the second must fail at that port.
# The bench checks a subband's words only once its whole read has arrived, so the second copy's run ends
# in BENCH FAIL some 1,300 cycles after its first inverted response. That response is in the trace by
# then, and the comparison reports it as the first difference.
TRACE_QUALIFIED_DIR := $(TRACE_DIR)/qualified
TRACE_QUALIFIED_RUN ?= precoder

trace-compare-qualified-bad:
	mkdir -p $(TRACE_QUALIFIED_DIR)
	$(call trace_working_tree,$(TRACE_QUALIFIED_DIR)/unmodified)
	$(call trace_working_tree,$(TRACE_QUALIFIED_DIR)/valid_low)
	$(call trace_working_tree,$(TRACE_QUALIFIED_DIR)/valid_high)
	sed -f tests/cases/trace_rsp_data_valid_low.sed rtl/giu.v > $(TRACE_QUALIFIED_DIR)/valid_low/design/rtl/giu.v
	sed -f tests/cases/trace_rsp_data_valid_high.sed rtl/giu.v > $(TRACE_QUALIFIED_DIR)/valid_high/design/rtl/giu.v
	! cmp -s rtl/giu.v $(TRACE_QUALIFIED_DIR)/valid_low/design/rtl/giu.v
	! cmp -s rtl/giu.v $(TRACE_QUALIFIED_DIR)/valid_high/design/rtl/giu.v
	$(MAKE) --no-print-directory -j $(TRACE_JOBS) trace-runs \
	  TRACE_VERSIONS="qualified/unmodified qualified/valid_low qualified/valid_high" TRACE_RUNS=$(TRACE_QUALIFIED_RUN)

# Inverted while low
	set -o pipefail; tclsh scripts/trace_compare.tcl -qualified $(TRACE_QUALIFIED_DIR)/unmodified \
	  $(TRACE_QUALIFIED_DIR)/valid_low $(TRACE_QUALIFIED_RUN) | tee $(TRACE_QUALIFIED_DIR)/valid_low_qualified.txt
	grep -q "^TRACE PASS $(TRACE_QUALIFIED_RUN): ports alike wherever the interface gives them meaning" \
	  $(TRACE_QUALIFIED_DIR)/valid_low_qualified.txt
	set -o pipefail; ! tclsh scripts/trace_compare.tcl $(TRACE_QUALIFIED_DIR)/unmodified \
	  $(TRACE_QUALIFIED_DIR)/valid_low $(TRACE_QUALIFIED_RUN) | tee $(TRACE_QUALIFIED_DIR)/valid_low_plain.txt
	grep -q "^TRACE FAIL $(TRACE_QUALIFIED_RUN): first difference at p*clk cycle [0-9]* ([0-9.]* ns), port pc_rsp_data$$" \
	  $(TRACE_QUALIFIED_DIR)/valid_low_plain.txt

# Inverted while high
	set -o pipefail; ! tclsh scripts/trace_compare.tcl -qualified $(TRACE_QUALIFIED_DIR)/unmodified \
	  $(TRACE_QUALIFIED_DIR)/valid_high $(TRACE_QUALIFIED_RUN) | tee $(TRACE_QUALIFIED_DIR)/valid_high_qualified.txt
	grep -q "^TRACE FAIL $(TRACE_QUALIFIED_RUN): first difference at p*clk cycle [0-9]* ([0-9.]* ns), port pc_rsp_data$$" \
	  $(TRACE_QUALIFIED_DIR)/valid_high_qualified.txt

# Reduce unit testbench
UNIT_JOBS ?= 2
export UNIT_JOBS

.PHONY: unit-reduce unit-reduce-bad
unit-reduce:
	BUILD_DIR=$(abspath $(BUILD))/core-unit tests/unit/run_core.sh reduce_tb

# Without the reset term in the copy LMAX gate's enable, a core reset between two words leaves the bits
# of the cut job in lmax_or, and the testbench must fail on the next job's LMAX alone.
LMAX_RESET_LOST := $(abspath $(CHECK_DIR))/lmax_reset_lost

unit-reduce-bad:
	rm -rf $(LMAX_RESET_LOST) && mkdir -p $(LMAX_RESET_LOST)
	cp -r rtl $(LMAX_RESET_LOST)/rtl
	sed -f tests/cases/lmax_reset_lost.sed rtl/giu_reduce.v > $(LMAX_RESET_LOST)/rtl/giu_reduce.v
	! cmp -s rtl/giu_reduce.v $(LMAX_RESET_LOST)/rtl/giu_reduce.v
	! RTL_DIR=$(LMAX_RESET_LOST)/rtl BUILD_DIR=$(LMAX_RESET_LOST)/build tests/unit/run_core.sh reduce_tb \
	  > $(LMAX_RESET_LOST)/run.log 2>&1
	cat $(LMAX_RESET_LOST)/run.log
	grep -q "^FAIL lmax_value [0-9]*, want [0-9]* (job after the reset between words)$$" $(LMAX_RESET_LOST)/run.log
	test $$(grep -c "^FAIL" $(LMAX_RESET_LOST)/run.log) -eq 3

# Vector unit testbench
.PHONY: unit-vector unit-vector-bad
unit-vector:
	BUILD_DIR=$(abspath $(BUILD))/core-unit tests/unit/run_core.sh vector_tb

# With sn_valid inverted in the exp_t load, a t result that another result follows in the next cycle
# leaves exp_t stale at t_done. With exp_r also loaded by the tagged reciprocal, exp_r changes under a
# 1/a_jj. The testbench must fail each copy on that check alone.
VECTOR_BAD := $(abspath $(CHECK_DIR))/vector_bad

unit-vector-bad:
	rm -rf $(VECTOR_BAD) && mkdir -p $(VECTOR_BAD)/t_exponent_lost $(VECTOR_BAD)/r_exponent_from_tagged
	cp -r rtl $(VECTOR_BAD)/t_exponent_lost/rtl
	sed -f tests/cases/t_exponent_lost.sed rtl/giu_vector.v > $(VECTOR_BAD)/t_exponent_lost/rtl/giu_vector.v
	! cmp -s rtl/giu_vector.v $(VECTOR_BAD)/t_exponent_lost/rtl/giu_vector.v
	! RTL_DIR=$(VECTOR_BAD)/t_exponent_lost/rtl BUILD_DIR=$(VECTOR_BAD)/t_exponent_lost/build \
	  tests/unit/run_core.sh vector_tb > $(VECTOR_BAD)/t_exponent_lost/run.log 2>&1
	head -n 4 $(VECTOR_BAD)/t_exponent_lost/run.log
	grep -q "^FAIL exp_t 0x[0-9a-f]*, want 0x[0-9a-f]* (t followed by a Gram d result in the next cycle)$$" \
	  $(VECTOR_BAD)/t_exponent_lost/run.log
	! grep "^FAIL" $(VECTOR_BAD)/t_exponent_lost/build/vector_tb/run.log | grep -v -e "^FAIL exp_t " -e "^FAIL vector_tb "
	cp -r rtl $(VECTOR_BAD)/r_exponent_from_tagged/rtl
	sed -f tests/cases/r_exponent_from_tagged.sed rtl/giu_vector.v > $(VECTOR_BAD)/r_exponent_from_tagged/rtl/giu_vector.v
	! cmp -s rtl/giu_vector.v $(VECTOR_BAD)/r_exponent_from_tagged/rtl/giu_vector.v
	! RTL_DIR=$(VECTOR_BAD)/r_exponent_from_tagged/rtl BUILD_DIR=$(VECTOR_BAD)/r_exponent_from_tagged/build \
	  tests/unit/run_core.sh vector_tb > $(VECTOR_BAD)/r_exponent_from_tagged/run.log 2>&1
	head -n 4 $(VECTOR_BAD)/r_exponent_from_tagged/run.log
	grep -q "^FAIL r 0x[0-9a-f]* exp_r 0x[0-9a-f]*, want 0x[0-9a-f]* 0x[0-9a-f]* (after a tagged reciprocal)$$" \
	  $(VECTOR_BAD)/r_exponent_from_tagged/run.log
	! grep "^FAIL" $(VECTOR_BAD)/r_exponent_from_tagged/build/vector_tb/run.log | \
	  grep -v -e "(after a tagged reciprocal)$$" -e "^FAIL vector_tb "

# Enable faults of the clock gates
# For every instance text of giu_icg in rtl/*.v, one copy of the RTL holds its enable at 1 and another at
# 0, and both go through the bench runs with the port trace. Held on, a gate that only saves power
# gives the unmodified ports in every run, and one that is also its group's load enable must be caught
# like a held-off fault. Held off, some run that passes on the unmodified RTL must fail or hang.
# A planted case (ENABLE_FAULT_PLANT, a sed script for rtl/giu.v) and a list of FILE:INSTANCE
# (ENABLE_FAULT_GATES) narrow the run down for the failing cases. A run ends at the first error that the
# simulator reports, because a broken copy can repeat an assertion every cycle for 300,000 cycles.
ENABLE_FAULT_DIR     ?= $(BUILD)/enable_faults
ENABLE_FAULT_JOBS    ?= 8
ENABLE_FAULT_SECONDS ?= 120
ENABLE_FAULT_GATES   ?=
ENABLE_FAULT_PLANT   ?=

# No bench run meets a pivot and a_jj in the same cycle, so the reciprocal's held operand is never
# loaded there, and its unit testbench is asked instead.
ENABLE_FAULT_UNITS   ?= giu_recip.v:u_held_icg=recip_tb

.PHONY: enable-faults enable-fault-copies enable-faults-bad
enable-faults: TRACE_DIR = $(ENABLE_FAULT_DIR)
enable-faults:
	rm -rf $(TRACE_DIR) && mkdir -p $(TRACE_DIR)
	$(trace_run_list)
	$(call trace_working_tree,$(TRACE_DIR)/unmodified)
	$(if $(ENABLE_FAULT_PLANT),sed -f $(ENABLE_FAULT_PLANT) rtl/giu.v > $(TRACE_DIR)/unmodified/design/rtl/giu.v)
	$(if $(ENABLE_FAULT_PLANT),! cmp -s rtl/giu.v $(TRACE_DIR)/unmodified/design/rtl/giu.v)
	python3 scripts/enable_faults.py copies $(TRACE_DIR) $(ENABLE_FAULT_GATES)
	$(MAKE) --no-print-directory -j $(ENABLE_FAULT_JOBS) enable-fault-copies TRACE_DIR=$(TRACE_DIR) \
	  TRACE_SECONDS=$(ENABLE_FAULT_SECONDS) TRACE_RUN_OPTIONS='$(SIMULATOR_FIRST_ERROR_ENDS)' \
	  TRACE_RUNS="$$(cat $(TRACE_DIR)/runs.txt)" ENABLE_FAULT_COPIES="$$(cat $(TRACE_DIR)/copies.txt)"
	python3 scripts/enable_faults.py table --error-line '$(SIMULATOR_ERROR_LINE)' \
	  $(foreach unit,$(ENABLE_FAULT_UNITS),--unit $(unit)) \
	  --seconds $(ENABLE_FAULT_SECONDS) $(TRACE_DIR) $$(cat $(TRACE_DIR)/runs.txt)

# The jobs go to copies. Once the unmodified RTL has run them all, each copy makes its runs one after
# another, the shortest first, and stops as soon as its verdict is settled (ENABLE_FAULT_EVERY_RUN=1
# runs them all). A caught fault therefore has its ports compared only in the runs up to the one that
# caught it. A run's trace is deleted as soon as it is compared.
ENABLE_FAULT_EVERY_RUN ?=

enable-fault-copies: $(foreach copy,$(ENABLE_FAULT_COPIES),$(TRACE_DIR)/$(copy)/result.json)

$(TRACE_DIR)/%/result.json: $(foreach run,$(TRACE_RUNS),$(TRACE_DIR)/unmodified/$(run).status)
	python3 scripts/enable_faults.py copy --make '$(MAKE) --no-print-directory' \
	  --error-line '$(SIMULATOR_ERROR_LINE)' --seconds $(TRACE_SECONDS) $(if $(ENABLE_FAULT_EVERY_RUN),--every-run) \
	  $(TRACE_DIR) $* $(TRACE_RUNS)

# Two gates planted on the top must be reported exactly as the table in tests/cases gives them: one
# that changes the ports when held on and survives held off, one whose held-off fault survives with
# the ports unchanged. A third gate, with its ports connected by position, must stop the copies.
ENABLE_FAULT_BAD_DIR := $(BUILD)/enable_faults_bad

enable-faults-bad:
	rm -rf $(ENABLE_FAULT_BAD_DIR) && mkdir -p $(ENABLE_FAULT_BAD_DIR)
	! $(MAKE) --no-print-directory enable-faults ENABLE_FAULT_DIR=$(ENABLE_FAULT_BAD_DIR)/planted \
	  ENABLE_FAULT_PLANT=tests/cases/enable_planted.sed \
	  ENABLE_FAULT_GATES="giu.v:u_parity_icg giu.v:u_first_word_icg" > $(ENABLE_FAULT_BAD_DIR)/planted.log 2>&1
	tail -n 4 $(ENABLE_FAULT_BAD_DIR)/planted.log
	cut -d, -f1,3- $(ENABLE_FAULT_BAD_DIR)/planted/faults.csv | diff tests/cases/enable_planted.csv -
	grep -q "^ENABLE FAULTS FAIL: 2 instance texts, held on 1 equal, 0 caught and 1 different, held off 0 caught and 2 survived, 0 not run" \
	  $(ENABLE_FAULT_BAD_DIR)/planted.log
	grep -q "^Survivors: giu.v:[0-9]* u_parity_icg (ports differ), giu.v:[0-9]* u_first_word_icg$$" \
	  $(ENABLE_FAULT_BAD_DIR)/planted.log
	! $(MAKE) --no-print-directory enable-faults ENABLE_FAULT_DIR=$(ENABLE_FAULT_BAD_DIR)/by_position \
	  ENABLE_FAULT_PLANT=tests/cases/enable_by_position.sed > $(ENABLE_FAULT_BAD_DIR)/by_position.log 2>&1
	grep "^ENABLE FAULTS FAIL: .*/giu.v:[0-9]*: cannot read the giu_icg instance: ports are connected by position$$" \
	  $(ENABLE_FAULT_BAD_DIR)/by_position.log
	test ! -e $(ENABLE_FAULT_BAD_DIR)/by_position/copies.txt

# Kind and destination pairing
# The reduce unit asserts the sequencer's pairing in every bench run. A copy of the working tree's RTL
# whose t beat sends an element result to S must fail run join_leave with that assertion's message.
PAIRING_DIR := $(BUILD)/pairing

.PHONY: check-pairing-bad
check-pairing-bad:
	$(call trace_working_tree,$(PAIRING_DIR))
	sed -f tests/cases/tag_element_to_s.sed rtl/giu_seq.v > $(PAIRING_DIR)/design/rtl/giu_seq.v
	! cmp -s rtl/giu_seq.v $(PAIRING_DIR)/design/rtl/giu_seq.v
	! timeout $(TRACE_SECONDS) $(call trace_run,$(PAIRING_DIR),join_leave) > $(PAIRING_DIR)/join_leave.log 2>&1
	grep "result tag of kind 2 with destination 4" $(PAIRING_DIR)/join_leave.log

# Bench at two lanes
# The bench runs on a copy of the working tree's RTL with LANES = 2, with the testbench and vectors of
# the working tree. The runs that signoff/pending lists as misses are left out, since they fail at four
# lanes too. A run passes only with the simulator's exit status 0 and a BENCH PASS line, because the
# bench ends a failed run with $finish and the simulator then exits with 0.
TWO_LANES_DIR     := $(BUILD)/two_lanes
TWO_LANES_JOBS    ?= 2
TWO_LANES_SECONDS ?= 300

# Arguments: folder
define two_lanes_copy
	$(call trace_working_tree,$(1))
	sed 's/^  parameter LANES = 4$$/  parameter LANES = 2/' rtl/giu.v > $(1)/design/rtl/giu.v
	grep -q "^  parameter LANES = 2$$" $(1)/design/rtl/giu.v
endef

# Bench runs without the listed misses, into folder/runs.txt
# Arguments: folder
define two_lanes_run_list
	python3 -c 'import json, re, sys; \
	  misses = re.findall(r"^giu:bench:run/test=(\w+)\s", open("signoff/pending").read(), re.M); \
	  runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	  names = [re.fullmatch(r"\+test=(\w+)", run) for run in runs]; \
	  runs and all(names) or sys.exit("bench runs must each be +test=NAME: " + " ".join(runs)); \
	  print("bench runs left out as listed misses:", ", ".join(sorted(misses)) or "none"); \
	  open(sys.argv[1], "w").write(" ".join(name[1] for name in names if name[1] not in misses) + "\n")' \
	  $(1)/runs.txt
endef

.PHONY: bench-two-lanes bench-two-lanes-check bench-two-lanes-runs bench-two-lanes-bad
bench-two-lanes:
	$(call two_lanes_copy,$(TWO_LANES_DIR))
	$(call two_lanes_run_list,$(TWO_LANES_DIR))
	$(MAKE) --no-print-directory bench-two-lanes-check TWO_LANES_DIR=$(TWO_LANES_DIR)

# The runs named in runs.txt of a prepared folder
bench-two-lanes-check:
	test -s $(TWO_LANES_DIR)/runs.txt
	$(MAKE) --no-print-directory -j $(TWO_LANES_JOBS) bench-two-lanes-runs TWO_LANES_DIR=$(TWO_LANES_DIR) \
	  TWO_LANES_RUNS="$$(cat $(TWO_LANES_DIR)/runs.txt)"
	tclsh scripts/bench_verdict.tcl '$(SIMULATOR_ERROR_LINE)' $(TWO_LANES_DIR) $$(cat $(TWO_LANES_DIR)/runs.txt)

bench-two-lanes-runs: $(foreach run,$(TWO_LANES_RUNS),$(TWO_LANES_DIR)/$(run).status)

$(TWO_LANES_DIR)/%.status:
	start=$$(date +%s); \
	timeout $(TWO_LANES_SECONDS) $(call bench_run,$(TWO_LANES_DIR),$*) > $(TWO_LANES_DIR)/$*.log 2>&1; \
	echo $$? > $@; \
	echo $$(( $$(date +%s) - start )) > $(TWO_LANES_DIR)/$*.seconds

# With the walker's w_half cleared whenever 1/a_jj is usable, a column group at two lanes never gets
# past its first half, and run join_leave must fail on the busy wait. At four lanes w_half is never
# set, so the four-lane bench passes this copy. A run cut off by the time-out must fail as well.
TWO_LANES_BAD := $(BUILD)/two_lanes_bad

bench-two-lanes-bad:
	$(call two_lanes_copy,$(TWO_LANES_BAD)/planted)
	sed -f tests/cases/walker_half_cleared.sed rtl/giu_seq.v > $(TWO_LANES_BAD)/planted/design/rtl/giu_seq.v
	! cmp -s rtl/giu_seq.v $(TWO_LANES_BAD)/planted/design/rtl/giu_seq.v
	echo join_leave > $(TWO_LANES_BAD)/planted/runs.txt
	! $(MAKE) --no-print-directory bench-two-lanes-check TWO_LANES_DIR=$(TWO_LANES_BAD)/planted \
	  > $(TWO_LANES_BAD)/planted.log 2>&1
	grep "^RUN FAIL join_leave: " $(TWO_LANES_BAD)/planted.log
	grep -q "^RUN FAIL join_leave: BENCH FAIL join_leave: cycle [0-9]*, [0-9]*: sts_busy did not stay low for 16 cycles ([0-9]* s)$$" \
	  $(TWO_LANES_BAD)/planted.log
	$(call two_lanes_copy,$(TWO_LANES_BAD)/cut_off)
	echo join_leave > $(TWO_LANES_BAD)/cut_off/runs.txt
	! $(MAKE) --no-print-directory bench-two-lanes-check TWO_LANES_DIR=$(TWO_LANES_BAD)/cut_off TWO_LANES_SECONDS=1 \
	  > $(TWO_LANES_BAD)/cut_off.log 2>&1
	grep "^RUN FAIL join_leave: cut off by the time-out ([0-9]* s)$$" $(TWO_LANES_BAD)/cut_off.log
