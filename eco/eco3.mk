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

$(eval $(call eco_level,eco3,ECO3_VARS,eco2-gds))

# The test of the mend on release 1.6's RTL: run config_change must fail with the test's own message,
# and run equal_rebuild as before, while every other run passes
$(eval $(call eco_tests_on_release,eco3,eco2-src,$(ECO2_DIR)/src/design/rtl,eco/restart_on_release.txt))
