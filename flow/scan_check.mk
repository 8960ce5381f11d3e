# ============================================================================
# scan_check.mk
# Scan shift simulation of the netlist with scan
# ============================================================================

SCAN_NETLIST ?= build/flow/4_place.v
SCAN_REPORT  ?= $(dir $(SCAN_NETLIST))scan_chains.rpt
SCAN_BUILD   ?= build/scan

.PHONY: scan-shift scan-shift-bad

scan-shift:
	sh scripts/scan_shift.sh -o $(SCAN_BUILD)/run $(SCAN_NETLIST) $(SCAN_REPORT)

# The cut link must fail both the trace and the shift of chain 7. Any other
# failure, a check that could not run included, fails this target.
scan-shift-bad:
	@mkdir -p $(SCAN_BUILD)/bad
	sh scripts/scan_shift.sh -e tests/cases/scan_broken.sed -o $(SCAN_BUILD)/bad $(SCAN_NETLIST) $(SCAN_REPORT) \
	  > $(SCAN_BUILD)/bad/shift.log 2>&1; \
	status=$$?; \
	cat $(SCAN_BUILD)/bad/shift.log; \
	test $$status -eq 1 && \
	grep -q '^TRACE FAIL: chain 7:' $(SCAN_BUILD)/bad/shift.log && \
	grep -q '^chain 7: .* wrong' $(SCAN_BUILD)/bad/shift.log && \
	test "$$(tail -n 1 $(SCAN_BUILD)/bad/shift.log)" = "SCAN SHIFT FAIL" && \
	echo "scan-shift-bad: the broken chain failed as expected"
