# Release 1.7: the first count after a new LIMIT, as a functional ECO on release 1.6's routed database
# The rules of eco/eco.mk run again with the variables below. The copy takes the patches of releases 1.5
# and 1.6 and then eco/restart.patch, and keeps release 1.6's patched constraints. The pairing compares
# the patched netlist with release 1.6's routed netlist. The scan-enable tree keeps release 1.6's delay
# cells, and the ECO adds no register, so the scan-enable stage does not run.
ECO3_DIR  := $(BUILD)/eco3
ECO3_VARS  = ECO_NAME=eco3 ECO_PATCH="eco/raised.patch eco/mends.patch eco/restart.patch" \
  ECO_BASE=$(ROOT)/$(BUILD)/eco2/flow/results ECO_BASE_NETLIST=$(ROOT)/$(BUILD)/eco2/flow/results/6_final.v \
  ECO_PAIRING="--layout --changed eco/restart_registers.txt" ECO_PAIRING_FILES=eco/restart_registers.txt \
  ECO_CELL_PREFIX=eco3_ ECO_CONSTRAINTS=$(ECO3_DIR)/src/design/constraints \
  ECO_LOCK=1 ECO_AREA=30 ECO_GUARD=1 ECO_SETTINGS=eco/eco3.mk

.PHONY: eco3-src eco3-synth eco3-layout eco3-gds signoff-eco3 eco3-checks eco3-frozen-except
.PHONY: eco3-coverage-in-range cell-classes-eco3 eco3-tests-on-release handoff-eco3 handoff-check-bad-eco3
.PHONY: handoff-correlate-eco3

eco3-src eco3-synth:
	$(MAKE) --no-print-directory $(@:eco3-%=eco-%) $(ECO3_VARS)

# The level below is built first, by its own rules
eco3-layout eco3-gds eco3-frozen-except: eco2-gds
	$(MAKE) --no-print-directory $(@:eco3-%=eco-%) $(ECO3_VARS)

signoff-eco3: eco2-gds
	$(MAKE) --no-print-directory signoff-eco $(ECO3_VARS)

eco3-checks eco3-coverage-in-range:
	$(MAKE) --no-print-directory $(@:eco3-%=eco-%) $(ECO3_VARS)

cell-classes-eco3 handoff-eco3 handoff-check-bad-eco3 handoff-correlate-eco3:
	$(MAKE) --no-print-directory $(@:%-eco3=%-eco) $(ECO3_VARS)

# The test of the mend on release 1.6's RTL
# The patched testbench runs on release 1.6's RTL. Run config_change must fail with the test's own
# message, and run equal_rebuild as before, while every other run passes.
ECO3_ON_RELEASE := $(ECO3_DIR)/on_release

eco3-tests-on-release:
	$(MAKE) --no-print-directory eco2-src
	$(MAKE) --no-print-directory eco3-src
	rm -rf $(ECO3_ON_RELEASE) && mkdir -p $(ECO3_ON_RELEASE)
	sed -e 's#"$(ECO3_DIR)/src/design/rtl/#"$(ECO2_DIR)/src/design/rtl/#' $(ECO3_DIR)/src/giu_eco3.json \
	  > $(ECO3_ON_RELEASE)/giu_eco3.json
	! grep -q '"$(ECO3_DIR)/src/design/rtl/' $(ECO3_ON_RELEASE)/giu_eco3.json
	! signoff run signoff/giu_eco3.toml --only bench -D design=$(ECO3_ON_RELEASE)/giu_eco3.json \
	  -j $(NUM_CORES) --out $(abspath $(ECO3_ON_RELEASE))/signoff > $(ECO3_ON_RELEASE)/bench.log 2>&1
	cat $(ECO3_ON_RELEASE)/bench.log
	grep -q "^FAIL  bench        14 of 16 items passed" $(ECO3_ON_RELEASE)/bench.log
	grep -q "fail run/test=config_change: .*LIMIT switch, k [0-9]*: .* rebuilt, expected {6, 1, 2}" $(ECO3_ON_RELEASE)/bench.log
	grep -q "fail run/test=equal_rebuild: " $(ECO3_ON_RELEASE)/bench.log
