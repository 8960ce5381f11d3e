# ============================================================================
# flow.mk
# Physical flow targets of dcd_slice
# ============================================================================

# Each stage leaves a stamp named after a hash of its inputs: its script, its
# section of the settings, the files it reads, its recipe and the previous
# stage's hash. A change therefore re-runs the flow from the first stage that
# reads it, whatever the file dates. The stages depend on each other's stamps
# as order-only prerequisites, so that a stage run again with unchanged
# inputs does not make the later stamps look out of date.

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
hash_of = $(shell (cat $(wildcard $(2)) /dev/null; $(call settings_of,Design and kit|$(1)); echo '$(subst $(FLOW_BUILD),BUILD,$(3))') | sha1sum | cut -c1-12)

# Recipes, part of each stage's hash with the thread count they pin
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit
ECO_ROUND    = EXTRACT_NAME=$(1) $(OPENROAD_RUN) flow/extract.tcl && ECO_FROM=$(1) ECO_TO=$(2) $(3) $(OPENROAD_RUN) flow/eco.tcl

synth_recipe     = $(YOSYS) -q -l $(FLOW_BUILD)/synth.yosys.log -c flow/synth.tcl
floorplan_recipe = $(OPENROAD_RUN) flow/floorplan.tcl
pdn_recipe       = $(OPENROAD_RUN) flow/pdn.tcl
place_recipe     = $(OPENROAD_RUN) flow/place.tcl
cts_recipe       = $(OPENROAD_RUN) flow/cts.tcl
route_recipe     = $(OPENROAD_RUN) flow/route.tcl
# One ECO round: a second round on its extraction broke the connectivity of
# 114 clock nets in detailed routing (run 009), so the patch stage finishes
# the repair and routes the clock nets again whole.
eco_1_recipe     = ($(call ECO_ROUND,5_route,5_eco_1,))
patch_recipe     = (EXTRACT_NAME=5_eco_1 $(OPENROAD_RUN) flow/extract.tcl && $(OPENROAD_RUN) flow/patch.tcl)
# The fix stage repairs in two rounds, each on the extraction of the
# database before it (5_patch, then 5_fix_1), and routes only the changed
# nets; a connectivity break that the router reports stops it.
FIX_ROUND_RUN    = EXTRACT_NAME=$(1) $(OPENROAD_RUN) flow/extract.tcl && FIX_ROUND=$(2) $(OPENROAD_RUN) flow/fix.tcl
fix_recipe       = (($(call FIX_ROUND_RUN,5_patch,1) && $(call FIX_ROUND_RUN,5_fix_1,2)) 2>&1 \
                   | tee $(FLOW_BUILD)/fix_run.log; test $${PIPESTATUS[0]} -eq 0 && ! grep "checkConnectivity" $(FLOW_BUILD)/fix_run.log)
# The trim stage buffers long nets of the setup paths that the fix stage
# leaves short, and routes only the changed nets.
trim_recipe      = (EXTRACT_NAME=5_fix $(OPENROAD_RUN) flow/extract.tcl && $(OPENROAD_RUN) flow/trim.tcl)
# The skew stage mends the clock tree's late and early branches, the plan
# memory's feed and the clock leaves routed round a macro, and routes only
# the changed nets.
skew_recipe      = (EXTRACT_NAME=5_trim $(OPENROAD_RUN) flow/extract.tcl && $(OPENROAD_RUN) flow/skew.tcl)
# The diodes stage runs the strict antenna check on the block and gives
# the failing cells' inputs diodes.
diodes_recipe    = $(OPENROAD_RUN) flow/diodes.tcl
# The closure stage buffers the last nets over their slew limit and the
# last endpoints under the hold target, and routes only the changed nets.
closure_recipe   = (EXTRACT_NAME=5_diodes $(OPENROAD_RUN) flow/extract.tcl && $(OPENROAD_RUN) flow/closure.tcl)
final_recipe     = $(OPENROAD_RUN) flow/final.tcl
gds_recipe       = $(KLAYOUT) -b -r flow/gds.py -rd build=$(FLOW_BUILD) -rd picture=runs/layout.png

synth_hash     := $(call hash_of,Synthesis,flow/synth.tcl flow/abc.script $(SYNTH_FILES),$(synth_recipe))
floorplan_hash := $(call hash_of,Floorplan,flow/common.tcl flow/floorplan.tcl flow/scan.tcl,$(synth_hash) $(floorplan_recipe))
pdn_hash       := $(call hash_of,Power grid,flow/common.tcl flow/pdn.tcl,$(floorplan_hash) $(pdn_recipe))
place_hash     := $(call hash_of,Placement and scan,flow/common.tcl flow/place.tcl flow/scan.tcl $(SDC_FILES),$(pdn_hash) $(place_recipe))
cts_hash       := $(call hash_of,Clock tree,flow/common.tcl flow/clock.tcl flow/cts.tcl flow/skew_schedule.csv $(SDC_FILES),$(place_hash) $(cts_recipe))
route_hash     := $(call hash_of,Routing and finishing,flow/common.tcl flow/clock.tcl flow/eco_procs.tcl flow/route.tcl $(SDC_FILES),$(cts_hash) $(route_recipe))
eco_1_hash     := $(call hash_of,Routing and finishing,flow/common.tcl flow/clock.tcl flow/eco_procs.tcl flow/spef.tcl flow/extract.tcl flow/eco.tcl $(SDC_FILES),$(route_hash) $(eco_1_recipe))
patch_hash     := $(call hash_of,Routing and finishing,flow/common.tcl flow/clock.tcl flow/eco_procs.tcl flow/spef.tcl flow/extract.tcl flow/patch.tcl $(SDC_FILES),$(eco_1_hash) $(patch_recipe))
fix_hash       := $(call hash_of,Routing and finishing,flow/common.tcl flow/clock.tcl flow/eco_procs.tcl flow/routed_procs.tcl flow/spef.tcl flow/extract.tcl flow/fix.tcl $(SDC_FILES),$(patch_hash) $(fix_recipe))
trim_hash      := $(call hash_of,Routing and finishing,flow/common.tcl flow/clock.tcl flow/eco_procs.tcl flow/routed_procs.tcl flow/spef.tcl flow/extract.tcl flow/trim.tcl $(SDC_FILES),$(fix_hash) $(trim_recipe))
skew_hash      := $(call hash_of,Routing and finishing,flow/common.tcl flow/clock.tcl flow/eco_procs.tcl flow/routed_procs.tcl flow/spef.tcl flow/extract.tcl flow/skew.tcl flow/skew_schedule.csv scripts/clock_nets.py $(SDC_FILES),$(trim_hash) $(skew_recipe))
diodes_hash    := $(call hash_of,Routing and finishing,flow/common.tcl flow/eco_procs.tcl flow/diodes.tcl flow/gds.py scripts/check_antennas.py,$(skew_hash) $(diodes_recipe))
closure_hash   := $(call hash_of,Routing and finishing,flow/common.tcl flow/clock.tcl flow/eco_procs.tcl flow/routed_procs.tcl flow/spef.tcl flow/extract.tcl flow/closure.tcl $(SDC_FILES),$(diodes_hash) $(closure_recipe))
final_hash     := $(call hash_of,Routing and finishing,flow/common.tcl flow/clock.tcl flow/spef.tcl flow/final.tcl flow/skew_schedule.csv,$(closure_hash) $(final_recipe))
gds_hash       := $(call hash_of,Routing and finishing,flow/gds.py,$(final_hash) $(gds_recipe))

stamp = $(FLOW_BUILD)/$(1).$($(1)_hash).stamp

# Run one stage: clear its old stamps, log, then stamp on success
define run_stage
	@mkdir -p $(FLOW_BUILD)
	@rm -f $(FLOW_BUILD)/$(1).*.stamp
	$(2) 2>&1 | tee $(FLOW_BUILD)/$(1).log; test $${PIPESTATUS[0]} -eq 0
	@echo $($(1)_hash) > $(call stamp,$(1))
endef

.PHONY: synth floorplan pdn place cts route eco_1 eco patch fix trim skew diodes closure final gds views power-sources flow-ci check-floorplan \
        check-clock-nets check-clock-nets-bad \
        check-floorplan-bad check-reports-bad check-clocks check-clocks-bad insertion-table compare-builds compare-builds-bad

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage runs its recipe after the stage before it, in this order
STAGES := synth floorplan pdn place cts route eco_1 patch fix trim skew diodes closure final gds

define stage_rule
$(1): $(call stamp,$(1))
$(call stamp,$(1)): $(if $(2),| $(call stamp,$(2)))
	$$(call run_stage,$(1),$$($(1)_recipe))
endef

# stage_chain PREVIOUS, STAGES: a rule for each stage after the one before it
stage_chain = $(if $(2),$(eval $(call stage_rule,$(firstword $(2)),$(1)))$(call stage_chain,$(firstword $(2)),$(wordlist 2,99,$(2))))
$(call stage_chain,,$(STAGES))

eco: eco_1

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS        ?= build/views
VIEWS_SOURCE ?= $(call stamp,gds)
TIMING_VIEWS := func:slow func:typ func:fast shift:slow

# One session a mode and corner, so that no view takes another corner's
# delays. VIEWS_SOURCE= takes the views of a finished database as it is.
views: $(VIEWS_SOURCE)
	@mkdir -p $(VIEWS)
	rm -rf $(VIEWS)/dcd_slice* $(VIEWS)/views_*.log $(VIEWS)/scan_chains.txt $(VIEWS)/check
	cp $(FLOW_BUILD)/6_final.gds $(VIEWS)/dcd_slice.gds
	cp $(FLOW_BUILD)/6_final.spef $(VIEWS)/dcd_slice_typ.spef
	cp $(FLOW_BUILD)/6_final_slow.spef $(VIEWS)/dcd_slice_slow.spef
	cp $(FLOW_BUILD)/6_final_fast.spef $(VIEWS)/dcd_slice_fast.spef
	cp $(FLOW_BUILD)/scan_chains.rpt $(VIEWS)/scan_chains.txt
	for view in $(TIMING_VIEWS); do \
	    mode=$${view%:*}; corner=$${view#*:}; log=$(VIEWS)/views_$${mode}_$$corner.log; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS=$(VIEWS) $(OPENROAD_RUN) flow/views.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	done
	ls -l $(VIEWS)

STA ?= sta

.PHONY: check-timing-model check-timing-model-bad check-lef-gds check-lef-gds-bad

# One timing model against the flat block: the block in openroad, then the
# model in its wrapper in sta. Arguments: folder, model, mode, corner.
TIMING_MODEL_CHECK = \
	MODEL_WORK=$(1) MODEL_LIB=$(2) MODEL_MODE=$(3) MODEL_CORNER=$(4) MODEL_SIDE=flat \
	    $(OPENROAD_RUN) scripts/check_timing_model.tcl > $(1)/$(3)_$(4).flat.log 2>&1 \
	    || { cat $(1)/$(3)_$(4).flat.log; false; } && \
	MODEL_WORK=$(1) MODEL_LIB=$(2) MODEL_MODE=$(3) MODEL_CORNER=$(4) MODEL_SIDE=model \
	    $(STA) -no_init -no_splash -exit scripts/check_timing_model.tcl

check-timing-model:
	@mkdir -p $(VIEWS)/check
	status=0; \
	for view in $(TIMING_VIEWS); do \
	    mode=$${view%:*}; corner=$${view#*:}; \
	    { $(call TIMING_MODEL_CHECK,$(VIEWS)/check,$(VIEWS)/dcd_slice_$${mode}_$$corner.lib,$$mode,$$corner); } 2>&1 \
	        | tee $(VIEWS)/check/$${mode}_$$corner.log; \
	    test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	exit $$status

# A model without dec_valid and with ctl_in_ready slowed must fail on
# those two ports and no other.
check-timing-model-bad:
	@mkdir -p $(VIEWS)/check/bad
	$(PYTHON) tests/cases/timing_model_bad.py < $(VIEWS)/dcd_slice_func_slow.lib > $(VIEWS)/check/bad/dcd_slice_func_slow.lib
	cp $(VIEWS)/dcd_slice_func_slow_min.lib $(VIEWS)/check/bad/
	{ $(call TIMING_MODEL_CHECK,$(VIEWS)/check/bad,$(VIEWS)/check/bad/dcd_slice_func_slow.lib,func,slow); } \
	    > $(VIEWS)/check/bad/timing_model.log 2>&1; test $$? -ne 0
	grep "^FAIL\|^TIMING MODEL" $(VIEWS)/check/bad/timing_model.log
	grep -q "^FAIL dec_valid .*missing from the model" $(VIEWS)/check/bad/timing_model.log
	grep -q "^FAIL ctl_in_ready .*setup" $(VIEWS)/check/bad/timing_model.log
	test $$(grep -c "^FAIL" $(VIEWS)/check/bad/timing_model.log) -eq 2
	grep -q "^TIMING MODEL CHECK func_slow FAIL" $(VIEWS)/check/bad/timing_model.log

check-lef-gds:
	$(PYTHON_EXE) scripts/check_lef_gds.py $(VIEWS)/dcd_slice.lef $(VIEWS)/dcd_slice.gds

# An abstract with clk_core moved along its edge must fail on that pin alone.
check-lef-gds-bad:
	@mkdir -p $(VIEWS)/check/bad
	$(PYTHON) tests/cases/lef_pin_moved.py < $(VIEWS)/dcd_slice.lef > $(VIEWS)/check/bad/dcd_slice.lef
	$(PYTHON_EXE) scripts/check_lef_gds.py $(VIEWS)/check/bad/dcd_slice.lef $(VIEWS)/dcd_slice.gds \
	    > $(VIEWS)/check/bad/lef_gds.log 2>&1; test $$? -ne 0
	cat $(VIEWS)/check/bad/lef_gds.log
	grep -q "^FAIL pin clk_core " $(VIEWS)/check/bad/lef_gds.log
	test $$(grep -c "^FAIL pin " $(VIEWS)/check/bad/lef_gds.log) -eq 1
	grep -q "^LEF GDS CHECK FAIL" $(VIEWS)/check/bad/lef_gds.log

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

# Two builds stage by stage: stamps, stage times, and every file each
# stage writes, byte for byte (databases as DEF where their bytes differ)
compare-builds:
	@test -n "$(COMPARE_WITH)" || { echo "COMPARE_WITH=FLOW_BUILD_FOLDER is needed"; exit 1; }
	$(PYTHON) scripts/compare_builds.py $(FLOW_BUILD) $(COMPARE_WITH)

# The comparison must fail on a copy of this build whose final DEF lost
# its END COMPONENTS line
compare-builds-bad: final
	rm -rf $(FLOW_BUILD)_bad && mkdir -p $(FLOW_BUILD)_bad
	for file in $(FLOW_BUILD)/*; do ln -s $$(realpath $$file) $(FLOW_BUILD)_bad/; done
	rm $(FLOW_BUILD)_bad/6_final.def
	awk '/^END COMPONENTS/ && !done { done = 1; next } { print }' $(FLOW_BUILD)/6_final.def > $(FLOW_BUILD)_bad/6_final.def
	! $(PYTHON) scripts/compare_builds.py $(FLOW_BUILD) $(FLOW_BUILD)_bad > $(FLOW_BUILD)/compare_builds_bad.log
	grep -q "^FAIL differs final/6_final.def" $(FLOW_BUILD)/compare_builds_bad.log
	rm -rf $(FLOW_BUILD)_bad

# Register clock arrivals by corner and mode, one session each, of the
# final database in folder $(1) (the block's, or the ECO's in flow/eco1.mk)
define insertion_table
	printf "%-9s %-6s %6s %7s %7s %7s %6s\n" clock corner regs early mean late gated > $(1)/insertion_table.txt
	for mode in func shift; do for corner in slow typ fast; do \
	    CORNER=$$corner MODE=$$mode TABLE_OUT=$(1)/insertion_table.txt FLOW_BUILD=$(1) \
	        $(OPENROAD_RUN) scripts/insertion_table.tcl > $(1)/insertion_$${mode}_$$corner.log 2>&1 \
	        || { tail -5 $(1)/insertion_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(1)/insertion_table.txt
endef

insertion-table: final
	$(call insertion_table,$(FLOW_BUILD))

# Routed length of every clock net against its pins' box
check-clock-nets: final
	$(OPENROAD) -python -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/clock_nets.py

# A limit below any routed leaf must fail.
check-clock-nets-bad: final
	CLOCK_NETS_LIMIT=0.5 CLOCK_NETS_REPORT=$(FLOW_BUILD)/clock_nets_bad.rpt \
	    $(OPENROAD) -python -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/clock_nets.py \
	    > $(FLOW_BUILD)/clock_nets_bad.log 2>&1; test $$? -ne 0
	grep -q "^FAIL leaf_ratio" $(FLOW_BUILD)/clock_nets_bad.log
	grep -q "^CLOCK NETS FAIL" $(FLOW_BUILD)/clock_nets_bad.log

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

# ----------------------------------------------------------------------------
# Antennas with drivers counted strictly
# ----------------------------------------------------------------------------

.PHONY: check-antennas check-antennas-bad

# The kit's deck counts any diffusion on a net as protecting every layer;
# this check counts it only from the layer through which it joins the gate,
# and sees the wiring inside the macros, which check_antennas does not.
ANTENNA_THREADS ?= 4

check-antennas: gds
	$(PYTHON) scripts/check_antennas.py $(FLOW_BUILD)/6_final.gds dcd_slice $(BUILD)/antennas $(ANTENNA_THREADS) \
	    | tee $(BUILD)/antennas.log; test $${PIPESTATUS[0]} -eq 0

# A gate with 60 um2 of Metal2 must fail with no diode and with a diode
# joined only through Metal3, and pass with the diode joined on Metal2.
check-antennas-bad:
	@mkdir -p $(BUILD)/antennas_bad
	$(PYTHON_EXE) tests/cases/antenna_cases.py $(BUILD)/antennas_bad
	for kind in bare diode_high diode_low; do \
	    $(PYTHON) scripts/check_antennas.py $(BUILD)/antennas_bad/$$kind.gds top $(BUILD)/antennas_bad/$$kind 2 \
	        > $(BUILD)/antennas_bad/$$kind.log 2>&1; echo $$? > $(BUILD)/antennas_bad/$$kind.status; \
	done
	cat $(BUILD)/antennas_bad/*.log
	test $$(cat $(BUILD)/antennas_bad/bare.status) -eq 1
	test $$(cat $(BUILD)/antennas_bad/diode_high.status) -eq 1
	test $$(cat $(BUILD)/antennas_bad/diode_low.status) -eq 0
	grep -q "^FAIL Ant.b_Metal2 gate at .*: ratio 248.6 against 200" $(BUILD)/antennas_bad/bare.log
	grep -q "^FAIL Ant.b_Metal2 gate at .*: ratio 248.6 against 200" $(BUILD)/antennas_bad/diode_high.log
	grep -q "^ANTENNA CHECK PASS" $(BUILD)/antennas_bad/diode_low.log
