# ============================================================================
# flow.mk
# Physical flow targets of dcd_slice
# ============================================================================

# Each stage leaves a stamp named after a hash of its inputs: its script, its
# section of the settings, the files it reads and the previous stage's hash.
# A change therefore re-runs the flow from the first stage that reads it,
# whatever the file dates.

FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= 8
PYTHON       ?= python3
OPENROAD     ?= openroad
YOSYS        ?= yosys
KLAYOUT      ?= klayout

export FLOW_BUILD
export TMPDIR := /tmp

SYNTH_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SYNTH_FILES

SDC_FILES := constraints/flow.sdc constraints/common.sdc constraints/functional.sdc constraints/scan.sdc

# Hash of files and of named sections of the settings
settings_of = awk -v want='$(1)' 'previous ~ /^\# -+$$/ && /^\# [A-Z]/ { keep = index(want, substr($$0, 3)) > 0 } { previous = $$0 } keep' flow/settings.tcl
hash_of = $(shell (cat $(wildcard $(2)) /dev/null; $(call settings_of,Design and kit|$(1)); echo '$(3)') | sha1sum | cut -c1-12)

synth_hash     := $(call hash_of,Synthesis,flow/synth.tcl flow/abc.script $(SYNTH_FILES))
floorplan_hash := $(call hash_of,Floorplan,flow/common.tcl flow/floorplan.tcl flow/scan.tcl,$(synth_hash))
pdn_hash       := $(call hash_of,Power grid,flow/common.tcl flow/pdn.tcl,$(floorplan_hash))
place_hash     := $(call hash_of,Placement and scan,flow/common.tcl flow/place.tcl flow/scan.tcl $(SDC_FILES),$(pdn_hash))
cts_hash       := $(call hash_of,Clock tree,flow/common.tcl flow/clock.tcl flow/cts.tcl flow/skew_schedule.csv $(SDC_FILES),$(place_hash))
route_hash     := $(call hash_of,Routing and finishing,flow/common.tcl flow/clock.tcl flow/route.tcl $(SDC_FILES),$(cts_hash))
eco_hash       := $(call hash_of,Routing and finishing,flow/common.tcl flow/clock.tcl flow/ties.tcl flow/extract.tcl flow/eco.tcl $(SDC_FILES),$(route_hash))
patch_hash     := $(call hash_of,Routing and finishing,flow/common.tcl flow/clock.tcl flow/ties.tcl flow/extract.tcl flow/patch.tcl $(SDC_FILES),$(eco_hash))
final_hash     := $(call hash_of,Routing and finishing,flow/common.tcl flow/clock.tcl flow/final.tcl flow/skew_schedule.csv,$(patch_hash))
gds_hash       := $(call hash_of,Routing and finishing,flow/gds.py,$(final_hash))

stamp = $(FLOW_BUILD)/$(1).$($(1)_hash).stamp

# Run one stage: clear its old stamps, log, then stamp on success
define run_stage
	@mkdir -p $(FLOW_BUILD)
	@rm -f $(FLOW_BUILD)/$(1).*.stamp
	$(2) 2>&1 | tee $(FLOW_BUILD)/$(1).log; test $${PIPESTATUS[0]} -eq 0
	@echo $($(1)_hash) > $(call stamp,$(1))
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: synth floorplan pdn place cts route eco patch final gds views power-sources flow-ci check-floorplan \
        check-floorplan-bad check-reports-bad check-clocks check-clocks-bad

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(call stamp,synth)
floorplan: $(call stamp,floorplan)
pdn: $(call stamp,pdn)
place: $(call stamp,place)
cts: $(call stamp,cts)
route: $(call stamp,route)
eco: $(call stamp,eco)
patch: $(call stamp,patch)
final: $(call stamp,final)
gds: $(call stamp,gds)

$(call stamp,synth):
	$(call run_stage,synth,$(YOSYS) -q -l $(FLOW_BUILD)/synth.yosys.log -c flow/synth.tcl)

$(call stamp,floorplan): $(call stamp,synth)
	$(call run_stage,floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)

$(call stamp,pdn): $(call stamp,floorplan)
	$(call run_stage,pdn,$(OPENROAD_RUN) flow/pdn.tcl)

$(call stamp,place): $(call stamp,pdn)
	$(call run_stage,place,$(OPENROAD_RUN) flow/place.tcl)

$(call stamp,cts): $(call stamp,place)
	$(call run_stage,cts,$(OPENROAD_RUN) flow/cts.tcl)

$(call stamp,route): $(call stamp,cts)
	$(call run_stage,route,$(OPENROAD_RUN) flow/route.tcl)

# Repairs what extraction shows on the routed block, if anything, in two
# rounds, each on the extraction of the one before
ECO_ROUND = EXTRACT_NAME=$(1) $(OPENROAD_RUN) flow/extract.tcl && ECO_FROM=$(1) ECO_TO=$(2) $(OPENROAD_RUN) flow/eco.tcl

$(call stamp,eco): $(call stamp,route)
	$(call run_stage,eco,($(call ECO_ROUND,5_route,5_eco_1) && $(call ECO_ROUND,5_eco_1,5_eco)))

# Last fixes on the extraction of the repaired block
$(call stamp,patch): $(call stamp,eco)
	$(call run_stage,patch,(EXTRACT_NAME=5_eco $(OPENROAD_RUN) flow/extract.tcl && $(OPENROAD_RUN) flow/patch.tcl))

$(call stamp,final): $(call stamp,patch)
	$(call run_stage,final,$(OPENROAD_RUN) flow/final.tcl)

$(call stamp,gds): $(call stamp,final)
	$(call run_stage,gds,$(KLAYOUT) -b -r flow/gds.py -rd build=$(FLOW_BUILD) -rd picture=runs/layout.png)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS := build/views

# One session a corner, so that no view takes another corner's delays
views: $(call stamp,gds)
	@mkdir -p $(VIEWS)
	cp $(FLOW_BUILD)/6_final.gds $(VIEWS)/dcd_slice.gds
	cp $(FLOW_BUILD)/6_final.spef $(VIEWS)/dcd_slice_typ.spef
	cp $(FLOW_BUILD)/6_final_slow.spef $(VIEWS)/dcd_slice_slow.spef
	cp $(FLOW_BUILD)/6_final_fast.spef $(VIEWS)/dcd_slice_fast.spef
	cp $(FLOW_BUILD)/scan_chains.rpt $(VIEWS)/scan_chains.txt
	for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner VIEWS=$(VIEWS) $(OPENROAD_RUN) flow/views.tcl > $(VIEWS)/views_$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    VIEW_CORNER=slow VIEW_MODE=$$mode VIEWS=$(VIEWS) $(OPENROAD_RUN) flow/views.tcl > $(VIEWS)/views_$$mode.log 2>&1 \
	        || { tail -20 $(VIEWS)/views_$$mode.log; exit 1; }; \
	done
	ls -l $(VIEWS)

power-sources: pdn
	$(OPENROAD_RUN) scripts/power_sources.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Continuous integration: the flow through placement, its reports, both
# sign-off modes' constraints, and the floorplan and scan check
flow-ci: place
	MODE=func $(OPENROAD_RUN) scripts/check_mode.tcl
	MODE=shift $(OPENROAD_RUN) scripts/check_mode.tcl
	$(PYTHON) scripts/check_reports.py $(FLOW_BUILD)
	$(OPENROAD_RUN) scripts/check_floorplan.tcl

# Clock latencies and hold buffers of the routed block
check-clocks: final
	$(OPENROAD_RUN) scripts/check_clocks.tcl

# The check must reject a routed block with a late register, a scheduled
# clock far from its offset and too many hold cells.
check-clocks-bad: final
	CLOCK_CASE=tests/cases/clocks_bad.tcl $(OPENROAD_RUN) scripts/check_clocks.tcl \
	    > $(FLOW_BUILD)/check_clocks_bad.log 2>&1; test $$? -ne 0
	grep -q "^FAIL insertion_delay" $(FLOW_BUILD)/check_clocks_bad.log
	grep -q "^FAIL unscheduled_skew" $(FLOW_BUILD)/check_clocks_bad.log
	grep -q "^FAIL schedule_error" $(FLOW_BUILD)/check_clocks_bad.log
	grep -q "^FAIL hold_share" $(FLOW_BUILD)/check_clocks_bad.log
	grep -q "^CLOCK CHECK FAIL" $(FLOW_BUILD)/check_clocks_bad.log

check-floorplan: place
	$(OPENROAD_RUN) scripts/check_floorplan.tcl

# The check must reject a placed design whose macros, pins and keep-outs
# break the plan.
check-floorplan-bad: place
	FLOOR_CASE=tests/cases/floorplan_bad.tcl $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/check_floorplan_bad.log 2>&1; test $$? -ne 0
	grep -q "^FAIL macro_orientation" $(FLOW_BUILD)/check_floorplan_bad.log
	grep -q "^FAIL pin_sides" $(FLOW_BUILD)/check_floorplan_bad.log
	grep -q "^FAIL halo_clear" $(FLOW_BUILD)/check_floorplan_bad.log
	grep -q "^FLOORPLAN CHECK FAIL" $(FLOW_BUILD)/check_floorplan_bad.log

# The report check must reject a missing report and reports that show an
# unknown port, an unconstrained endpoint, an unconnected cell and a failed
# placement.
check-reports-bad:
	@mkdir -p $(FLOW_BUILD)
	$(PYTHON) scripts/check_reports.py tests/cases/flow_reports_bad > $(FLOW_BUILD)/check_reports_bad.log; test $$? -ne 0
	grep -q "^FAIL mode_shift.sdc.rpt: missing" $(FLOW_BUILD)/check_reports_bad.log
	grep -q "^FAIL place_sdc.rpt: .*STA-0366" $(FLOW_BUILD)/check_reports_bad.log
	grep -q "^FAIL place_check_setup.rpt: .*unconstrained" $(FLOW_BUILD)/check_reports_bad.log
	grep -q "^FAIL place_power.rpt: VSS not connected" $(FLOW_BUILD)/check_reports_bad.log
	grep -q "^FAIL place.log: no legal placement" $(FLOW_BUILD)/check_reports_bad.log
