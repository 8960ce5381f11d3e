# ============================================================================
# Makefile
# Build, test and sign-off targets of dcd_slice
# ============================================================================

SHELL    := /bin/bash
CONFIG   := signoff/dcd_slice.toml
BUILD    := build
SIGNOFF  := signoff

.PHONY: all test function cases-check xcheck directed repairs mutants coverage early ci signoff release path-excerpts path-excerpts-bad clean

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

# Directed tests: CNT_OVERFLOW at a sample reset, predict-correct latency
directed:
	sh tb/directed.sh

# Port-level tests of mended faults, each also on its unmended form
repairs:
	sh tb/repairs.sh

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

ci: function cases-check xcheck directed repairs flow-ci check-floorplan-bad check-reports-bad path-excerpts-bad scan-shift scan-shift-bad check-antennas-bad early

# ----------------------------------------------------------------------------
# Full sign-off: the block to GDS, the sign-off command, and the own scripts
# ----------------------------------------------------------------------------

# The block with the sign-off command and the own scripts. Every part runs
# even when an earlier one fails; the target fails if any did.
# SIGNOFF_FLAGS=--record writes runs/signoff.csv from this run's figures
# (to be committed); without it the record check compares with that file.
SIGNOFF_FLAGS ?=
signoff: gds
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_full || status=1; \
	$(MAKE) -k check-clocks check-clocks-bad check-clock-nets check-clock-nets-bad check-floorplan check-antennas xcheck directed repairs scan-shift \
	    SCAN_NETLIST=$(BUILD)/flow/6_final.v SCAN_REPORT=$(BUILD)/flow/scan_chains.rpt || status=1; \
	exit $$status

# The release bars for the block: every check, nothing open
release: gds
	$(SIGNOFF) run $(CONFIG) --release --out $(BUILD)/signoff_release

# ----------------------------------------------------------------------------
# Run records
# ----------------------------------------------------------------------------

PATHS_FROM ?= $(BUILD)/signoff_full

# Worst paths of a finished sign-off run, into the record of run RUN
path-excerpts:
	@test -n "$(RUN)" || { echo "usage: make path-excerpts RUN=NNN [PATHS_FROM=build/signoff_full]"; exit 1; }
	$(PYTHON) scripts/path_excerpts.py $(PATHS_FROM) "$(RUN) Worst paths of the sign-off run" > runs/$(RUN)-worst-paths.rst.new \
	    || { rm -f runs/$(RUN)-worst-paths.rst.new; exit 1; }
	mv runs/$(RUN)-worst-paths.rst.new runs/$(RUN)-worst-paths.rst

# The excerpts must reject a truncated report, a line that does not parse,
# times that do not add up, a report of the wrong check, a report without
# paths, a worst slack that is not the sign-off figure, and a missing report,
# session, figure and corner.
path-excerpts-bad:
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/path_excerpts.py tests/cases/paths_bad > $(BUILD)/path_excerpts_bad.log 2>&1; test $$? -ne 0
	grep -q "^FAIL timing/func/slow_1p08V_125C/setup.rpt: truncated" $(BUILD)/path_excerpts_bad.log
	grep -q "^FAIL timing/func/slow_1p08V_125C/hold.rpt:24: cannot parse" $(BUILD)/path_excerpts_bad.log
	grep -q "^FAIL timing/func/typ_1p20V_25C/setup.rpt: worst slack 1.9878 against sign-off 1.9" $(BUILD)/path_excerpts_bad.log
	grep -q "^FAIL timing/func/typ_1p20V_25C/hold.rpt:24: time 1.5167 is not the sum" $(BUILD)/path_excerpts_bad.log
	grep -q "^FAIL timing/func/fast_1p32V_m40C/sta.tcl: missing" $(BUILD)/path_excerpts_bad.log
	grep -q "^FAIL timing/func/fast_1p32V_m40C/setup.rpt: missing" $(BUILD)/path_excerpts_bad.log
	grep -q "^FAIL report.json: no figure hold_slack_func_fast_1p32V_m40C_ns" $(BUILD)/path_excerpts_bad.log
	grep -q "^FAIL timing/shift/slow_1p08V_125C/setup.rpt: holds a path that is not of type max" $(BUILD)/path_excerpts_bad.log
	grep -q "^FAIL timing/shift/slow_1p08V_125C/hold.rpt: no path" $(BUILD)/path_excerpts_bad.log
	grep -q "^FAIL timing/shift/typ_1p20V_25C: missing corner" $(BUILD)/path_excerpts_bad.log
	grep -q "^FAIL timing/shift/fast_1p32V_m40C: missing corner" $(BUILD)/path_excerpts_bad.log
	grep -q "^PATH EXCERPTS FAIL: 11 problems" $(BUILD)/path_excerpts_bad.log

clean:
	rm -rf $(BUILD)/*
