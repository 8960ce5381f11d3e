# ============================================================================
# Makefile
# Build, test and sign-off targets of dcd_slice
# ============================================================================

SHELL    := /bin/bash
CONFIG   := signoff/dcd_slice.toml
BUILD    := build
SIGNOFF  := signoff

.PHONY: all test function cases-check xcheck mutants coverage early ci signoff release path-excerpts path-excerpts-bad clean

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

ci: function cases-check xcheck directed eco-copy-bad eco-directed eco1-map-bad eco1-design flow-ci check-floorplan-bad check-reports-bad path-excerpts-bad scan-shift scan-shift-bad early

# ----------------------------------------------------------------------------
# Full sign-off: the block to GDS, the sign-off command, and the own scripts
# ----------------------------------------------------------------------------

# The block and ECO 1 on it, each with the sign-off command and the own
# scripts. Every part runs even when an earlier one fails; the target fails
# if any did. SIGNOFF_FLAGS=--record writes runs/signoff.csv from this
# run's figures (to be committed); without it the record check compares
# with that file. The two sign-off runs go one after the other, since each
# records its figures in the same file.
SIGNOFF_FLAGS ?=
ECO_CONFIG    := signoff/dcd_slice_eco1.toml
signoff: gds eco1-gds eco1-synth eco1-design
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_full || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_eco1 || status=1; \
	$(MAKE) -k check-clocks check-clocks-bad check-clock-nets check-clock-nets-bad check-floorplan xcheck directed scan-shift \
	    SCAN_NETLIST=$(BUILD)/flow/6_final.v SCAN_REPORT=$(BUILD)/flow/scan_chains.rpt || status=1; \
	$(MAKE) -k eco1-checks eco-directed eco-test || status=1; \
	exit $$status

# The release bars for the block and the ECO: every check, nothing open
release: gds eco1-gds eco1-synth eco1-design
	status=0; \
	$(SIGNOFF) run $(CONFIG) --release --out $(BUILD)/signoff_release || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) --release --out $(BUILD)/signoff_eco1_release || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# ECO 1: the patched copy
# ----------------------------------------------------------------------------

ECO_BUILD   ?= $(BUILD)/eco1
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SOURCE   = $(ECO_BUILD)/src

.PHONY: eco-copy eco-directed eco-test eco-copy-bad

# The committed tree, so that uncommitted edits stay out, with the patches
# applied in order. The stamp is named after a hash of HEAD and of the
# patches, so a new commit or a changed patch makes the copy again whatever
# the file dates.
eco-copy:
	@set -o pipefail; \
	hash=$$( (git rev-parse HEAD && for file in $(ECO_PATCHES); do echo $$file; cat $$file; done) | sha1sum | cut -c1-12 ) \
	    || exit 1; \
	stamp=$(ECO_BUILD)/src.$$hash.stamp; \
	if [ -f $$stamp ] && [ -d $(ECO_SOURCE) ]; then echo "eco-copy: $(ECO_SOURCE) is current ($$hash)"; exit 0; fi; \
	rm -rf $(ECO_SOURCE) $(ECO_BUILD)/src.*.stamp; \
	mkdir -p $(ECO_SOURCE)/build; \
	git archive --format=tar HEAD | tar -x -C $(ECO_SOURCE) || exit 1; \
	for file in $(ECO_PATCHES); do \
	    echo "eco-copy: $$file"; \
	    patch -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- -d $(ECO_SOURCE) < $$file \
	        || { echo "eco-copy: $$file does not apply to $$(git rev-parse --short HEAD)"; exit 1; }; \
	done; \
	echo $$hash > $$stamp; \
	echo "eco-copy: $(ECO_SOURCE) at $$(git rev-parse --short HEAD) with $(words $(ECO_PATCHES)) patches ($$hash)"

# The step-range miss (R27) must be gone in the copy, and the held-output
# miss (R26) is still listed.
eco-directed: eco-copy
	$(MAKE) -C $(ECO_SOURCE) directed BUILD=build 2>&1 | tee $(ECO_SOURCE)/build/directed.log; test $${PIPESTATUS[0]} -eq 0
	! grep "KNOWN MISS, step falling" $(ECO_SOURCE)/build/directed.log
	test $$(grep -c "KNOWN MISS" $(ECO_SOURCE)/build/directed.log) -eq 1
	grep -q "KNOWN MISS, step 0.76 with the lane held" $(ECO_SOURCE)/build/directed.log

eco-test: eco-copy
	$(MAKE) -C $(ECO_SOURCE) xcheck cases-check test BUILD=build

# The step-range patch with one context line changed must stop the copy,
# and leave no stamp.
eco-copy-bad:
	@mkdir -p $(BUILD)/eco1_bad
	sed -f tests/cases/eco_bad.sed eco/01-step-range.patch > $(BUILD)/eco1_bad/eco_bad.patch
	! cmp -s eco/01-step-range.patch $(BUILD)/eco1_bad/eco_bad.patch
	$(MAKE) eco-copy ECO_BUILD=$(BUILD)/eco1_bad ECO_PATCHES="$(BUILD)/eco1_bad/eco_bad.patch" \
	    > $(BUILD)/eco1_bad/copy.log 2>&1; test $$? -ne 0
	cat $(BUILD)/eco1_bad/copy.log
	grep -q "^eco-copy: $(BUILD)/eco1_bad/eco_bad.patch does not apply" $(BUILD)/eco1_bad/copy.log
	grep -q "^Hunk #1 FAILED at " $(BUILD)/eco1_bad/copy.log
	test -z "$$(ls $(BUILD)/eco1_bad/src.*.stamp 2>/dev/null)"
	@echo "eco-copy-bad: the changed context failed as expected"

-include flow/eco1.mk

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
