# Release 1.6: the four functional mends and the timed scan enable, as a functional ECO on release 1.5's
# routed database
# The rules of eco/eco.mk run again with the variables below. The copy takes release 1.5's patch and then
# eco/mends.patch, which also changes its constraints. The pairing compares the patched netlist with
# release 1.5's routed netlist, whose cell names are those of the database that the ECO edits.
# The scan-enable stage takes each leaf with a pin below 10 ps of hold, the ECO's hold margin: with a
# floor of 0 ps it left +0.4 ps by its own timer, which sign-off read as -1.0 ps.
ECO2_DIR  := $(BUILD)/eco2
ECO2_VARS  = ECO_NAME=eco2 ECO_PATCH="eco/raised.patch eco/mends.patch" \
  ECO_BASE=$(ECO_RESULTS) ECO_BASE_NETLIST=$(ECO_NETLIST) ECO_PAIRING="--layout --changed eco/mends_registers.txt" \
  ECO_PAIRING_FILES=eco/mends_registers.txt ECO_CELL_PREFIX=eco2_ \
  ECO_CONSTRAINTS=$(ECO2_DIR)/src/design/constraints \
  ECO_LOCK=1 ECO_AREA=30 ECO_GUARD=1 ECO_SCAN_ENABLE=1 ECO_SCAN_ENABLE_FLOOR=10 \
  ECO_SETTINGS="eco/eco2.mk eco/scan_enable_hold.tcl"

.PHONY: eco2-src eco2-synth eco2-layout eco2-gds signoff-eco2 eco2-checks eco2-frozen-except
.PHONY: eco2-coverage-in-range cell-classes-eco2 eco2-tests-on-release handoff-eco2 handoff-check-bad-eco2
.PHONY: handoff-correlate-eco2

eco2-src eco2-synth:
	$(MAKE) --no-print-directory $(@:eco2-%=eco-%) $(ECO2_VARS)

# The level below is built first, by its own rules
eco2-layout eco2-gds eco2-frozen-except: eco-gds
	$(MAKE) --no-print-directory $(@:eco2-%=eco-%) $(ECO2_VARS)

signoff-eco2: eco-gds
	$(MAKE) --no-print-directory signoff-eco $(ECO2_VARS)

eco2-checks eco2-coverage-in-range:
	$(MAKE) --no-print-directory $(@:eco2-%=eco-%) $(ECO2_VARS)

cell-classes-eco2 handoff-eco2 handoff-check-bad-eco2 handoff-correlate-eco2:
	$(MAKE) --no-print-directory $(@:%-eco2=%-eco) $(ECO2_VARS)

# The tests of the mends on release 1.5's RTL
# The patched testbench runs on release 1.5's RTL. Each of the four tests must fail in its own run with
# its own message, and run equal_rebuild as before, while every other run passes.
ECO2_ON_RELEASE := $(ECO2_DIR)/on_release

eco2-tests-on-release:
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory eco2-src
	rm -rf $(ECO2_ON_RELEASE) && mkdir -p $(ECO2_ON_RELEASE)
	sed -e 's#"$(ECO2_DIR)/src/design/rtl/#"$(ECO_DESIGN)/rtl/#' $(ECO2_DIR)/src/giu_eco2.json \
	  > $(ECO2_ON_RELEASE)/giu_eco2.json
	! grep -q '"$(ECO2_DIR)/src/design/rtl/' $(ECO2_ON_RELEASE)/giu_eco2.json
	! signoff run signoff/giu_eco2.toml --only bench -D design=$(ECO2_ON_RELEASE)/giu_eco2.json \
	  -j $(NUM_CORES) --out $(abspath $(ECO2_ON_RELEASE))/signoff > $(ECO2_ON_RELEASE)/bench.log 2>&1
	cat $(ECO2_ON_RELEASE)/bench.log
	grep -q "^FAIL  bench        11 of 16 items passed" $(ECO2_ON_RELEASE)/bench.log
	grep -q "fail run/test=config_change: .*update count at LIMIT 5000" $(ECO2_ON_RELEASE)/bench.log
	grep -q "fail run/test=reset_apb: .*sts_busy fell" $(ECO2_ON_RELEASE)/bench.log
	grep -q "fail run/test=reset_core: .*CFG_PENDING read 0" $(ECO2_ON_RELEASE)/bench.log
	grep -q "fail run/test=reset_both: .*onto an empty copy: relative error" $(ECO2_ON_RELEASE)/bench.log
	grep -q "fail run/test=equal_rebuild: " $(ECO2_ON_RELEASE)/bench.log
