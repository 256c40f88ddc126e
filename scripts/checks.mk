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
