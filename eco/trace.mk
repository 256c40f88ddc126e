# Port traces of release 1.4 against the patched copy
# Every run of release 1.4's bench (the working tree's design.json and testbench) goes through the RTL of
# the release commit and through the patched copy, and the qualified comparison must find the traces
# alike. The only exception is RAISED at 0x014, which release 1.4 refused. Its answer in apb_prdata and
# apb_pslverr is left out from the access until the next access or an APB reset replaces it.
# Run reset_apb checks that 0x014 is refused and stops otherwise, so on the patched copy the bench is
# shown the refusal when it samples an access to 0x014, and the run goes on to its end. The pclk lines
# of the traces still hold the block's own answer.
ECO_TRACE_DIR      := $(TRACE_DIR)/eco
ECO_TRACE_RELEASE  ?= cd833f1
ECO_TRACE_REGISTER := 014
ECO_TRACE_COMPARE   = tclsh scripts/trace_compare.tcl -qualified -new-register 0x$(ECO_TRACE_REGISTER)

# Arguments: folder
define eco_trace_patched
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(ECO_DESIGN) $(1)/
endef

$(ECO_TRACE_DIR)/patched/%.status $(ECO_TRACE_DIR)/bad/patched/%.status $(ECO_TRACE_DIR)/bad/planted/%.status: \
  override TRACE_RUN_OPTIONS += +bench_unmapped=$(ECO_TRACE_REGISTER)

.PHONY: eco-trace-compare eco-trace-compare-bad
eco-trace-compare: $(ECO_DESIGN)/design.json
	mkdir -p $(ECO_TRACE_DIR)
	$(trace_run_list)
	cp $(TRACE_DIR)/runs.txt $(ECO_TRACE_DIR)/runs.txt
	$(call trace_commit,$(ECO_TRACE_DIR)/release,$(ECO_TRACE_RELEASE))
	$(call eco_trace_patched,$(ECO_TRACE_DIR)/patched)
	$(MAKE) --no-print-directory -j $(TRACE_JOBS) trace-runs TRACE_VERSIONS="eco/release eco/patched" \
	  TRACE_RUNS="$$(cat $(ECO_TRACE_DIR)/runs.txt)"
	set -o pipefail; $(ECO_TRACE_COMPARE) $(ECO_TRACE_DIR)/release $(ECO_TRACE_DIR)/patched \
	  $$(cat $(ECO_TRACE_DIR)/runs.txt) | tee $(ECO_TRACE_DIR)/compare.txt

# In a copy of the patched RTL, an access to 0x0FC is no longer refused. Run reset_apb reads 0x0FC right
# after 0x014, so the difference falls in the first pclk cycle after the exception ends, and the
# comparison must fail there at apb_pslverr. The unmodified copy must pass, and fail at apb_pslverr
# without the exception, which shows that the exception is what lets it pass.
ECO_TRACE_BAD_DIR := $(ECO_TRACE_DIR)/bad
ECO_TRACE_BAD_RUN := reset_apb

eco-trace-compare-bad: $(ECO_DESIGN)/design.json
	mkdir -p $(ECO_TRACE_BAD_DIR)
	$(call trace_commit,$(ECO_TRACE_BAD_DIR)/release,$(ECO_TRACE_RELEASE))
	$(call eco_trace_patched,$(ECO_TRACE_BAD_DIR)/patched)
	$(call eco_trace_patched,$(ECO_TRACE_BAD_DIR)/planted)
	sed -f tests/cases/eco_address_0fc_accepted.sed $(ECO_DESIGN)/rtl/giu_apb.v \
	  > $(ECO_TRACE_BAD_DIR)/planted/design/rtl/giu_apb.v
	! cmp -s $(ECO_DESIGN)/rtl/giu_apb.v $(ECO_TRACE_BAD_DIR)/planted/design/rtl/giu_apb.v
	$(MAKE) --no-print-directory -j $(TRACE_JOBS) trace-runs \
	  TRACE_VERSIONS="eco/bad/release eco/bad/patched eco/bad/planted" TRACE_RUNS=$(ECO_TRACE_BAD_RUN)

# Unmodified copy
	set -o pipefail; $(ECO_TRACE_COMPARE) $(ECO_TRACE_BAD_DIR)/release $(ECO_TRACE_BAD_DIR)/patched \
	  $(ECO_TRACE_BAD_RUN) | tee $(ECO_TRACE_BAD_DIR)/patched.txt
	grep -q "^TRACE PASS $(ECO_TRACE_BAD_RUN): .* left out in pclk cycles [0-9]* to [0-9]* after an access to 0x$(ECO_TRACE_REGISTER)," \
	  $(ECO_TRACE_BAD_DIR)/patched.txt
	set -o pipefail; ! tclsh scripts/trace_compare.tcl -qualified $(ECO_TRACE_BAD_DIR)/release \
	  $(ECO_TRACE_BAD_DIR)/patched $(ECO_TRACE_BAD_RUN) | tee $(ECO_TRACE_BAD_DIR)/patched_without.txt
	grep -q "^TRACE FAIL $(ECO_TRACE_BAD_RUN): first difference at p*clk cycle [0-9]* ([0-9.]* ns), port apb_pslverr$$" \
	  $(ECO_TRACE_BAD_DIR)/patched_without.txt

# Planted copy
	set -o pipefail; ! $(ECO_TRACE_COMPARE) $(ECO_TRACE_BAD_DIR)/release $(ECO_TRACE_BAD_DIR)/planted \
	  $(ECO_TRACE_BAD_RUN) | tee $(ECO_TRACE_BAD_DIR)/planted.txt
	grep -q "^TRACE FAIL $(ECO_TRACE_BAD_RUN): first difference at pclk cycle [0-9]* ([0-9.]* ns), port apb_pslverr$$" \
	  $(ECO_TRACE_BAD_DIR)/planted.txt
	grep -q "^  APB inputs: apb_psel 1, apb_penable 1, apb_pwrite 0, apb_paddr 0fc$$" $(ECO_TRACE_BAD_DIR)/planted.txt
	last=$$(sed -n 's/^TRACE PASS .* left out in pclk cycles [0-9]* to \([0-9]*\) after .*/\1/p' \
	  $(ECO_TRACE_BAD_DIR)/patched.txt); \
	first=$$(sed -n 's/^TRACE FAIL .* at pclk cycle \([0-9]*\) .*/\1/p' $(ECO_TRACE_BAD_DIR)/planted.txt); \
	echo "answer of 0x$(ECO_TRACE_REGISTER) left out up to pclk cycle $$last, planted difference at pclk cycle $$first"; \
	test "$$first" -eq "$$((last + 1))"
