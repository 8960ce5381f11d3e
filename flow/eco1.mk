# ============================================================================
# eco1.mk
# ECO 1 on the routed block of release 1.1: the patched copy, netlist
# change, placement and route of the changed nets, repair, final and GDS,
# in build/eco1/flow
# ============================================================================

# ECO 1's change (eco/01-step-range.patch) is part of rtl/ since release
# 1.3, so this file is no longer included by the Makefile, and neither
# the build nor CI runs it. Its targets run at commit e92bf64, whose
# Makefile includes it, on release 1.1's RTL.

# The ECO starts from the block's final database (the final stage of
# flow.mk, release 1.1 as long as the block's inputs stay as released).
# Each stage leaves a stamp named after a hash of its inputs, chained to
# the block's final stage, as flow.mk does:
#   eco1-map    flow/eco1_lane.sv mapped to cells, and its cell list
#   eco1-route  the change on the block (flow/eco1.tcl): eco1_placed.odb,
#               then 5_fix_1.odb routed
#   eco1-fix    the fix stage's second round on its extraction: 5_fix.odb
#   eco1-final  final.tcl: 6_final.odb, .v, .def, .spef, reports
#   eco1-gds    6_final.gds, runs/eco1-layout.png and runs/eco1-cells.png
#               (the added cells)
# eco1-synth synthesizes the patched copy (make eco-copy) with the
# block's own synthesis, for the sign-off's equivalence check.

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

ECO_FLOW ?= $(ECO_BUILD)/flow
export ECO_FLOW

ECO_RUN = FLOW_BUILD=$(ECO_FLOW) $(OPENROAD_RUN)

eco1_map_recipe   = ($(YOSYS) -q -l $(ECO_FLOW)/eco1_map.yosys.log -c flow/eco1_map.tcl \
                    && $(PYTHON) scripts/eco1_cells.py $(ECO_FLOW)/eco1_lane.json $(ECO_FLOW)/eco1_cells.tcl)
eco1_route_recipe = ECO_START=$(FLOW_BUILD)/6_final.odb $(ECO_RUN) flow/eco1.tcl
eco1_fix_recipe   = (EXTRACT_NAME=5_fix_1 $(ECO_RUN) flow/extract.tcl && FIX_ROUND=2 $(ECO_RUN) flow/fix.tcl)
eco1_final_recipe = $(ECO_RUN) flow/final.tcl
eco1_gds_recipe   = ($(KLAYOUT) -b -r flow/gds.py -rd build=$(ECO_FLOW) -rd picture=runs/eco1-layout.png \
                    && $(KLAYOUT) -zz -rd csv=$(ECO_FLOW)/eco1_cells.csv -rd png=runs/eco1-cells.png -r scripts/eco1_picture.py)

eco1_map_hash   := $(call hash_of,Synthesis,flow/eco1_lane.sv flow/eco1_map.tcl scripts/eco1_cells.py,$(eco1_map_recipe))
eco1_route_hash := $(call hash_of,Routing and finishing,flow/common.tcl flow/clock.tcl flow/eco_procs.tcl flow/spef.tcl flow/eco1.tcl,$(final_hash) $(eco1_map_hash) $(eco1_route_recipe))
eco1_fix_hash   := $(call hash_of,Routing and finishing,flow/common.tcl flow/clock.tcl flow/eco_procs.tcl flow/spef.tcl flow/extract.tcl flow/fix.tcl $(SDC_FILES),$(eco1_route_hash) $(eco1_fix_recipe))
eco1_final_hash := $(call hash_of,Routing and finishing,flow/common.tcl flow/clock.tcl flow/spef.tcl flow/final.tcl flow/skew_schedule.csv,$(eco1_fix_hash) $(eco1_final_recipe))
eco1_gds_hash   := $(call hash_of,Routing and finishing,flow/gds.py scripts/eco1_picture.py,$(eco1_final_hash) $(eco1_gds_recipe))

eco1_stamp = $(ECO_FLOW)/$(1).$($(1)_hash).stamp

# Run one ECO stage: clear its old stamps, log, then stamp on success
define run_eco1_stage
	@mkdir -p $(ECO_FLOW)
	@rm -f $(ECO_FLOW)/$(1).*.stamp
	$(2) 2>&1 | tee $(ECO_FLOW)/$(1).log; test $${PIPESTATUS[0]} -eq 0
	@echo $($(1)_hash) > $(call eco1_stamp,$(1))
endef

.PHONY: eco1-map-bad eco1-map eco1-route eco1-fix eco1-final eco1-gds eco1-synth eco1-design eco1-checks

eco1-map: $(call eco1_stamp,eco1_map)
$(call eco1_stamp,eco1_map):
	$(call run_eco1_stage,eco1_map,$(eco1_map_recipe))

# A lane logic with an unmapped cell or a port bit tied to a constant must
# stop the cell list.
eco1-map-bad: eco1-map
	@mkdir -p $(ECO_BUILD)/map_bad
	for damage in unmapped constant; do \
	    $(PYTHON) tests/cases/eco1_cells_bad.py $$damage < $(ECO_FLOW)/eco1_lane.json > $(ECO_BUILD)/map_bad/$$damage.json || exit 1; \
	    $(PYTHON) scripts/eco1_cells.py $(ECO_BUILD)/map_bad/$$damage.json $(ECO_BUILD)/map_bad/$$damage.tcl \
	        > $(ECO_BUILD)/map_bad/$$damage.log 2>&1; test $$? -ne 0 || exit 1; \
	    cat $(ECO_BUILD)/map_bad/$$damage.log; \
	done
	grep -q "^eco1_cells: unmapped cell .*(\$$_AND_)" $(ECO_BUILD)/map_bad/unmapped.log
	grep -q "^eco1_cells: port rate_new has a constant bit" $(ECO_BUILD)/map_bad/constant.log
	@echo "eco1-map-bad: the damaged lane logic failed as expected"

eco1-route: $(call eco1_stamp,eco1_route)
$(call eco1_stamp,eco1_route): | $(call stamp,final) $(call eco1_stamp,eco1_map)
	$(call run_eco1_stage,eco1_route,$(eco1_route_recipe))

eco1-fix: $(call eco1_stamp,eco1_fix)
$(call eco1_stamp,eco1_fix): | $(call eco1_stamp,eco1_route)
	$(call run_eco1_stage,eco1_fix,$(eco1_fix_recipe))

eco1-final: $(call eco1_stamp,eco1_final)
$(call eco1_stamp,eco1_final): | $(call eco1_stamp,eco1_fix)
	$(call run_eco1_stage,eco1_final,$(eco1_final_recipe))

eco1-gds: $(call eco1_stamp,eco1_gds)
$(call eco1_stamp,eco1_gds): | $(call eco1_stamp,eco1_final)
	$(call run_eco1_stage,eco1_gds,$(eco1_gds_recipe))

# The patched copy synthesized by its own flow.mk, into a folder beside the
# copy so that a new copy keeps it while the copy's synthesis inputs are
# the same (its stamp follows their content).
eco1-synth: eco-copy
	$(MAKE) -C $(ECO_SOURCE) synth FLOW_BUILD=$(abspath $(ECO_BUILD))/synth FLOW_THREADS=$(FLOW_THREADS)

# The patched copy's design description, its paths taken from the project
# root, for the ECO's sign-off configuration
eco1-design: eco-copy
	$(PYTHON) scripts/eco1_design.py $(ECO_SOURCE) > $(ECO_BUILD)/design.json.new
	mv $(ECO_BUILD)/design.json.new $(ECO_BUILD)/design.json

# The block's own scripts on the ECO's database
eco1-checks: eco1-gds
	status=0; \
	$(ECO_RUN) scripts/check_clocks.tcl || status=1; \
	FLOW_BUILD=$(ECO_FLOW) $(OPENROAD) -python -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/clock_nets.py || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_FLOW)/6_final.v SCAN_REPORT=$(FLOW_BUILD)/scan_chains.rpt \
	    SCAN_BUILD=$(ECO_BUILD)/scan || status=1; \
	exit $$status

# Hand-off views of the ECO's database, and their checks, in
# build/eco1/views. The scan chains are the block's: the ECO adds no
# register.
ECO_VIEWS ?= $(ECO_BUILD)/views
.PHONY: eco1-views
eco1-views: eco1-gds
	cp $(FLOW_BUILD)/scan_chains.rpt $(ECO_FLOW)/scan_chains.rpt
	$(MAKE) views check-timing-model check-lef-gds FLOW_BUILD=$(ECO_FLOW) VIEWS=$(ECO_VIEWS) VIEWS_SOURCE=

# The insertion table of the ECO's final database (doc/integration.rst
# section 1.1), as the block's
.PHONY: eco1-insertion-table
eco1-insertion-table: eco1-gds
	$(call insertion_table,$(ECO_FLOW))
