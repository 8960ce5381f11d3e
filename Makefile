# ============================================================================
# Makefile
# Build, test and sign-off targets of dcd_slice
# ============================================================================

SHELL    := /bin/bash
CONFIG   := signoff/dcd_slice.toml
BUILD    := build
SIGNOFF  := signoff

.PHONY: all test mutants coverage ci signoff clean

all: test

# ----------------------------------------------------------------------------
# Function: lock, design description and bench on the RTL
# ----------------------------------------------------------------------------

test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff_test

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(BUILD)/signoff_mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(BUILD)/signoff_coverage

-include flow/flow.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: test

clean:
	rm -rf $(BUILD)/*
