# ============================================================================
# Makefile
# Build, test and sign-off targets of dcd_slice
# ============================================================================

SHELL    := /bin/bash
CONFIG   := signoff/dcd_slice.toml
BUILD    := build
SIGNOFF  := signoff

.PHONY: all test function cases-check xcheck mutants coverage early ci signoff clean

all: test

# ----------------------------------------------------------------------------
# Function: lock, design description and bench on the RTL
# ----------------------------------------------------------------------------

test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff_test

# Generated cases must match the models that made them
cases-check:
	python3 tests/gen_cases.py --check

# Four-state simulation: no control output unknown after reset
xcheck:
	sh scripts/xcheck.sh

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(BUILD)/signoff_mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(BUILD)/signoff_coverage

# The function group as CI runs it: bench, coverage and mutants in one run
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

-include flow/flow.mk
-include flow/scan_check.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Constraints and taps of the placed block in every mode and corner
early: place
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/flow/4_place.odb

ci: function cases-check xcheck flow-ci check-floorplan-bad check-reports-bad scan-shift scan-shift-bad early

# ----------------------------------------------------------------------------
# Full sign-off: the block to GDS, the sign-off command, and the own scripts
# ----------------------------------------------------------------------------

# Every part runs even when an earlier one fails; the target fails if any did.
signoff: gds
	status=0; \
	$(SIGNOFF) run $(CONFIG) --out $(BUILD)/signoff_full || status=1; \
	$(MAKE) -k check-clocks check-clocks-bad check-floorplan xcheck scan-shift \
	    SCAN_NETLIST=$(BUILD)/flow/6_final.v SCAN_REPORT=$(BUILD)/flow/scan_chains.rpt || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
