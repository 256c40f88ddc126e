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

$(eval $(call eco_level,eco2,ECO2_VARS,eco-gds))

# The tests of the mends on release 1.5's RTL: each of the four must fail in its own run with its own
# message, and run equal_rebuild as before, while every other run passes
$(eval $(call eco_tests_on_release,eco2,eco-src,$(ECO_DESIGN)/rtl,eco/mends_on_release.txt))
