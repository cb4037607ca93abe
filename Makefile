SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

DESIGN = kafue_corr
BUILD ?= build/$(DESIGN)
RTL ?= $(sort $(wildcard rtl/*.sv))

export FLOW_HOME
export BUILD_DIR = $(abspath $(BUILD))

# ORFS takes the platform's list from the command line only, and DFFHQx4 has
# no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export DONT_USE

ORFS_WORK = $(BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/$(DESIGN)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL))" \
	DONT_USE_CELLS="$(DONT_USE)"

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
ROUTE_CORES ?= 12
OPENROAD_ROUTE = openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit
# The ECO holds the routed database and the router at once: at 12 threads
# it took 35 GB, so it runs on fewer.
ECO_CORES ?= 6
OPENROAD_ECO = openroad -no_init -no_splash -threads $(ECO_CORES) -exit
# The repair's full route runs on 8 threads (about 25 GB), so that a sign-off
# run fits beside it.
ECO_ROUTE_CORES ?= 8
OPENROAD_ECO_ROUTE = openroad -no_init -no_splash -threads $(ECO_ROUTE_CORES) -exit
SETUP = flow/setup.tcl constraints/kafue_corr_func.sdc

# Stages run again on a change in the content of what they read, not in its
# date, so that a new checkout on a kept build folder runs nothing.
# hash/OUTPUT.sha covers the files listed for it, FLOW_HOME, DONT_USE,
# settings_OUTPUT and the hash that the upstream output was built with
# (hash/OUTPUT.built), so that make -o still holds back the stages below. It
# is worked out on every call, under make -n too, and rewritten only when it
# changes. Thread counts are left out.
HASH = $(BUILD)/hash
HASHED = 1_synth.v 2_1_floorplan.odb 2_floorplan.odb reports/2_floorplan_cells.txt \
	3_1_place_gp.odb 3_place.odb reports/3_place_cells.txt reports/3_place_timing.txt \
	4_1_cts_gates.odb 4_cts.odb reports/4_cts_clock.txt 5_1_grt.odb reports/5_1_grt_clock.txt 5_route.odb 5_eco.odb 5_eco2.odb 5_eco3.odb \
	6_final.odb reports/6_final_timing.txt 6_final.gds views/kafue_corr_slow.lib views/kafue_corr_fast.lib

hash_inputs = { test -d $(HASH) || test -z "$$(ls $(BUILD)/1_synth.v $(BUILD)/*.odb 2> /dev/null)" \
	  || { echo "$(BUILD) has outputs but no hashes: make adopt-hashes keeps them, make clean starts again" >&2; false; }; } \
	&& test -n "$(filter-out FORCE %.built,$^)" && mkdir -p $(HASH) \
	&& { echo 'FLOW_HOME=$(FLOW_HOME) DONT_USE=$(DONT_USE) $(settings_$(basename $(@F)))' \
	  && sha256sum $(filter-out FORCE %.built,$^) < /dev/null \
	  && for built in $(filter %.built,$^); do echo "$$(basename $$built) $$(cat $$built 2> /dev/null)"; done; } \
	  | sha256sum | cut -d " " -f 1 > $@.new \
	&& { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; } \
	&& echo recorded

# OpenSTA reads a parasitics file whose names it does not find in the design
# with a warning for each (STA-1648, STA-1650) and times those nets as if
# they had no wire. A stage that reads parasitics fails on such a warning,
# and on a missing log.
spef_names = test -f $(1) && ! grep -m 3 -E 'STA-16(48|50)' $(1) \
	|| { echo "$(1): names of the parasitics file not found in the design, or no log" >&2; false; }

# the cell reports and views have pattern rules of their own below
STAGE_HASHES = $(filter-out %_cells.txt.sha $(HASH)/kafue_corr_%.lib.sha,$(addprefix $(HASH)/,$(addsuffix .sha,$(notdir $(HASHED)))))

$(STAGE_HASHES): %: FORCE
	+@$(if $(shell $(hash_inputs)),,rm -f $@.new; false)

$(HASH)/%.built: $(BUILD)/% | $(HASH)/%.sha
	@cp $(HASH)/$*.sha $@

.PRECIOUS: $(HASH)/%_cells.txt.sha $(HASH)/kafue_corr_%.lib.sha $(HASH)/%.built

.PHONY: all synth floorplan place cts route eco final gds views report early check-floorplan \
	check-flow check-targets check-figures clock-report scan-shift xcheck long-levels signoff ci clean \
	adopt-hashes FORCE

all: views

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb $(BUILD)/reports/2_floorplan_cells.txt
place: $(BUILD)/3_place.odb $(BUILD)/reports/3_place_cells.txt $(BUILD)/reports/3_place_timing.txt

# synthesis
$(HASH)/1_synth.v.sha: $(RTL) flow/config.mk constraints/kafue_corr_func.sdc
$(BUILD)/1_synth.v: $(HASH)/1_synth.v.sha
	mkdir -p $(BUILD)/reports
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/reports/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# floorplan, scan flops, macros, pins and taps, then the grid
$(HASH)/2_1_floorplan.odb.sha: flow/floorplan.tcl flow/scan_replace.tcl $(SETUP) $(HASH)/1_synth.v.built
$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(HASH)/2_1_floorplan.odb.sha
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_1_floorplan.log
	test -f $@

$(HASH)/2_floorplan.odb.sha: flow/pdn.tcl $(SETUP) $(HASH)/2_1_floorplan.odb.built
$(BUILD)/2_floorplan.odb: $(BUILD)/2_1_floorplan.odb $(HASH)/2_floorplan.odb.sha
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/2_2_pdn.log
	test -f $@

$(HASH)/%_cells.txt.sha: flow/report_cells.tcl $(HASH)/%.odb.built FORCE
	+@$(if $(shell $(hash_inputs)),,rm -f $@.new; false)

$(BUILD)/reports/%_cells.txt: $(BUILD)/%.odb $(HASH)/%_cells.txt.sha
	CELL_STAGE=$* $(OPENROAD) flow/report_cells.tcl > $(BUILD)/logs/$*_cells.log 2>&1
	cat $@

# placement and scan chains
$(HASH)/3_1_place_gp.odb.sha: flow/global_place.tcl $(SETUP) $(HASH)/2_floorplan.odb.built
$(BUILD)/3_1_place_gp.odb: $(BUILD)/2_floorplan.odb $(HASH)/3_1_place_gp.odb.sha
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/3_1_place_gp.log
	test -f $@

$(HASH)/3_place.odb.sha: flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl $(SETUP) $(HASH)/3_1_place_gp.odb.built
$(BUILD)/3_place.odb: $(BUILD)/3_1_place_gp.odb $(HASH)/3_place.odb.sha
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_2_place.log
	test -f $@

# timing in both modes, setup at the slow corner and hold at the fast one
TIMING_RUNS = func_slow func_fast shift_slow shift_fast

settings_3_place_timing.txt = $(TIMING_RUNS)
$(HASH)/3_place_timing.txt.sha: flow/report_timing.tcl constraints/kafue_corr_shift.sdc $(SETUP) $(HASH)/3_place.odb.built
$(BUILD)/reports/3_place_timing.txt: $(BUILD)/3_place.odb $(HASH)/3_place_timing.txt.sha
	for run in $(TIMING_RUNS); do \
	  TIMING_MODE=$${run%_*} TIMING_CORNER=$${run#*_} $(OPENROAD) flow/report_timing.tcl \
	    > $(BUILD)/logs/3_3_timing_$$run.log 2>&1 || exit 1; \
	done
	cat $(foreach run,$(TIMING_RUNS),$(BUILD)/reports/3_place_$(run).txt) | grep '^summary' > $@
	cat $@

report: $(BUILD)/reports/3_place_timing.txt

# clock trees: the gates' own trees, then the top tree, the taps' trees and the trim, then repair
cts: $(BUILD)/4_cts.odb $(BUILD)/reports/4_cts_clock.txt

$(HASH)/4_1_cts_gates.odb.sha: flow/cts_gates.tcl flow/clock_regions.tcl $(SETUP) $(HASH)/3_place.odb.built
$(BUILD)/4_1_cts_gates.odb: $(BUILD)/3_place.odb $(HASH)/4_1_cts_gates.odb.sha
	$(OPENROAD) flow/cts_gates.tcl 2>&1 | tee $(BUILD)/logs/4_1_cts_gates.log
	test -f $@

$(HASH)/4_cts.odb.sha: flow/cts.tcl flow/clock_trim.tcl flow/clock_offsets.tcl flow/clock_lib.tcl flow/clock_regions.tcl $(SETUP) $(HASH)/4_1_cts_gates.odb.built
$(BUILD)/4_cts.odb: $(BUILD)/4_1_cts_gates.odb $(HASH)/4_cts.odb.sha
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/4_2_cts.log
	test -f $@

$(HASH)/4_cts_clock.txt.sha: scripts/clock_report.tcl flow/clock_offsets.tcl $(SETUP) $(HASH)/4_cts.odb.built
$(BUILD)/reports/4_cts_clock.txt: $(BUILD)/4_cts.odb $(HASH)/4_cts_clock.txt.sha
	CLOCK_STAGE=4_cts $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/logs/4_cts_clock.log 2>&1
	cat $@

# global route with repair, then detailed route with antenna repair and fill
route: $(BUILD)/5_route.odb $(BUILD)/reports/5_1_grt_clock.txt

$(HASH)/5_1_grt.odb.sha: flow/global_route.tcl flow/clock_trim.tcl flow/clock_offsets.tcl flow/clock_lib.tcl $(SETUP) $(HASH)/4_cts.odb.built
$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(HASH)/5_1_grt.odb.sha
	$(OPENROAD_ROUTE) flow/global_route.tcl 2>&1 | tee $(BUILD)/logs/5_1_grt.log
	test -f $@

# the clock report on the global route's wires
$(HASH)/5_1_grt_clock.txt.sha: scripts/clock_report.tcl flow/clock_offsets.tcl $(SETUP) $(HASH)/5_1_grt.odb.built
$(BUILD)/reports/5_1_grt_clock.txt: $(BUILD)/5_1_grt.odb $(HASH)/5_1_grt_clock.txt.sha
	CLOCK_STAGE=5_1_grt CLOCK_PARASITICS=global_routing $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/logs/5_1_grt_clock.log 2>&1 \
	  || { cat $@; false; }
	cat $@

$(HASH)/5_route.odb.sha: flow/detail_route.tcl $(SETUP) $(HASH)/5_1_grt.odb.built
$(BUILD)/5_route.odb: $(BUILD)/5_1_grt.odb $(HASH)/5_route.odb.sha
	$(OPENROAD_ROUTE) flow/detail_route.tcl 2>&1 | tee $(BUILD)/logs/5_2_route.log
	test -f $@

# Repair on the routed database with extracted parasitics. Its steps edit at
# the cause of each miss that the third pass left (flow/eco_steps.tcl), then
# repair setup and hold (hold with 15 ps: with 5, sign-off still found 10
# endpoints up to 6.8 ps short at FF on the second pass). repair_design
# stops there with RSZ-0074 and is not run. Each round first trims the
# clock's taps, gates and macro pins on the extracted wires (ECO_STEPS=clock,
# flow/clock_fine.tcl), since the top tree's wide nets are slower there than
# the global route's estimate by 9 to 48 ps, unevenly (record Clock network).
# The result is routed again in full from its guides: the router does not keep corner spacing against the
# wires it holds (second pass: 29 markers at sign-off). A second round
# (5_eco2) repairs what the first's route left, and the final stage reads it
# (record Fourth pass).
FINAL_FROM ?= 5_eco3
export FINAL_FROM

eco: $(BUILD)/5_eco3.odb

# Each repair round runs five sessions of one corner each, as sign-off
# times them, and each reads the database that the one before wrote, with
# the nets that the sessions before it changed timed on models of their
# global routes (flow/eco_models.tcl). The edit session moves clock sinks
# and leaves and repeats far nets, the split session gives far sinks leaves
# of their own, the setup session trims the clock and repairs setup at the
# slow corner, the hold session repairs hold at the fast corner under a
# guard from the slow setup slacks, and the check session times setup
# again, resizes where hold repair cost it, and routes. No trim or split
# reads a net that its own session changed (flow/eco.tcl).
ECO_SESSIONS = edit split setup hold check
ECO_REPORTS = $(foreach session,$(ECO_SESSIONS),$(session)_changes.txt $(session)_models.txt) setup_slacks.txt

# leaves: leaf buffers far from their parent or sinks far from their leaf;
# drivers: buffers far from the loads of a net over the slew limit; clock:
# the trim on extracted wires; split:
# loads of hold chains that need no hold and lack setup; then setup and hold
# repair. The result is routed again in full (ECO_ROUTE=full).
ECO_STEPS ?= leaves drivers clock split setup hold
settings_5_eco.odb = ECO_STEPS=$(ECO_STEPS) ECO_HOLD_MARGIN=15 ECO_ROUTE=full
$(HASH)/5_eco.odb.sha: flow/eco.tcl flow/eco_models.tcl flow/eco_steps.tcl flow/clock_lib.tcl flow/clock_trim.tcl flow/clock_fine.tcl flow/clock_offsets.tcl flow/detail_route.tcl $(SETUP) $(HASH)/5_route.odb.built
$(BUILD)/5_eco.odb: $(BUILD)/5_route.odb $(HASH)/5_eco.odb.sha
	rm -f $(BUILD)/logs/5_3_eco.log $(addprefix $(BUILD)/5_eco_,edit.odb split.odb setup.odb hold.odb grt.odb) \
	  $(addprefix $(BUILD)/reports/5_eco_,$(ECO_REPORTS))
	for session in $(ECO_SESSIONS); do \
	  test $$session = edit || ECO_SESSION=$$session ECO_STAGE=5_eco $(OPENROAD) flow/eco_models.tcl 2>&1 \
	    | tee -a $(BUILD)/logs/5_3_eco.log || exit 1; \
	  ECO_SESSION=$$session ECO_FROM=5_route ECO_STAGE=5_eco ECO_STEPS="$(ECO_STEPS)" ECO_HOLD_MARGIN=15 ECO_ROUTE=full \
	    $(OPENROAD_ECO) flow/eco.tcl 2>&1 | tee -a $(BUILD)/logs/5_3_eco.log || exit 1; \
	done
	$(call spef_names,$(BUILD)/logs/5_3_eco.log)
	test -f $(BUILD)/5_eco_grt.odb
	DRT_FROM=5_eco_grt DRT_STAGE=5_eco $(OPENROAD_ECO_ROUTE) flow/detail_route.tcl 2>&1 \
	  | tee $(BUILD)/logs/5_4_eco_route.log
	test -f $@

# A second round on the first's routed database, with a setup margin for the
# full route that follows. far: register clock pins over the slew limit and
# far from their leaf move to a nearer leaf of their branch; then the clock
# trim, setup and hold.
ECO2_STEPS ?= far clock setup hold
settings_5_eco2.odb = ECO_STEPS=$(ECO2_STEPS) ECO_HOLD_MARGIN=15 ECO_SETUP_MARGIN=10 ECO_ROUTE=full
$(HASH)/5_eco2.odb.sha: flow/eco.tcl flow/eco_models.tcl flow/eco_steps.tcl flow/clock_lib.tcl flow/clock_trim.tcl flow/clock_fine.tcl flow/clock_offsets.tcl flow/detail_route.tcl $(SETUP) $(HASH)/5_eco.odb.built
$(BUILD)/5_eco2.odb: $(BUILD)/5_eco.odb $(HASH)/5_eco2.odb.sha
	rm -f $(BUILD)/logs/5_5_eco2.log $(addprefix $(BUILD)/5_eco2_,edit.odb split.odb setup.odb hold.odb grt.odb) \
	  $(addprefix $(BUILD)/reports/5_eco2_,$(ECO_REPORTS))
	for session in $(ECO_SESSIONS); do \
	  test $$session = edit || ECO_SESSION=$$session ECO_STAGE=5_eco2 $(OPENROAD) flow/eco_models.tcl 2>&1 \
	    | tee -a $(BUILD)/logs/5_5_eco2.log || exit 1; \
	  ECO_SESSION=$$session ECO_FROM=5_eco ECO_STAGE=5_eco2 ECO_STEPS="$(ECO2_STEPS)" ECO_HOLD_MARGIN=15 ECO_SETUP_MARGIN=10 \
	    ECO_ROUTE=full $(OPENROAD_ECO) flow/eco.tcl 2>&1 | tee -a $(BUILD)/logs/5_5_eco2.log || exit 1; \
	done
	$(call spef_names,$(BUILD)/logs/5_5_eco2.log)
	test -f $(BUILD)/5_eco2_grt.odb
	DRT_FROM=5_eco2_grt DRT_STAGE=5_eco2 $(OPENROAD_ECO_ROUTE) flow/detail_route.tcl 2>&1 \
	  | tee $(BUILD)/logs/5_6_eco2_route.log
	test -f $@

# The last fixes, drawn from the second round's own extracted timing in each
# mode (flow/eco_draw.tcl), merged (flow/eco_draw_merge.py) and applied by
# flow/eco_last.tcl, which routes only the changed nets, with up to eight
# marker rounds under routing blockages as in the respin (flow/marker_rounds.sh);
# markers after the eighth stop the stage. On build m5 five checks without
# blockages found 20, 6, 4, 2 and 2 in the west column. With
# nothing to fix the second round's database goes on unchanged.
DRAW_RUNS = func_slow shift_slow func_fast shift_fast
$(HASH)/5_eco3.odb.sha: flow/eco_draw.tcl flow/eco_draw_merge.py flow/eco_half.tcl flow/eco_last.tcl flow/eco_route.tcl \
	flow/eco_reroute.tcl flow/marker_rounds.sh flow/marker_reroute_list.py flow/marker_blockages.tcl flow/marker_check.tcl \
	flow/respin_lib.tcl constraints/kafue_corr_shift.sdc \
	$(SETUP) $(HASH)/5_eco2.odb.built
$(BUILD)/5_eco3.odb: $(BUILD)/5_eco2.odb $(HASH)/5_eco3.odb.sha
	rm -f $@ $(BUILD)/5_eco3_draw.spef $(BUILD)/reports/5_eco3_fixes.txt $(BUILD)/reports/5_eco3_draw_*
	for run in $(DRAW_RUNS); do \
	  DRAW_MODE=$${run%_*} DRAW_CORNER=$${run#*_} DRAW_FROM=5_eco2 DRAW_STAGE=5_eco3 $(OPENROAD) flow/eco_draw.tcl \
	    > $(BUILD)/logs/5_7_draw_$$run.log 2>&1 || { tail -5 $(BUILD)/logs/5_7_draw_$$run.log; exit 1; }; \
	  { $(call spef_names,$(BUILD)/logs/5_7_draw_$$run.log); } || exit 1; \
	done
	flow/eco_draw_merge.py $(foreach run,$(DRAW_RUNS),$(BUILD)/reports/5_eco3_draw_$(run).txt) \
	  > $(BUILD)/reports/5_eco3_fixes.txt.new
	mv $(BUILD)/reports/5_eco3_fixes.txt.new $(BUILD)/reports/5_eco3_fixes.txt
	cat $(BUILD)/reports/5_eco3_fixes.txt
	if ! grep -q '^[^#]' $(BUILD)/reports/5_eco3_fixes.txt; then \
	  cp $(BUILD)/5_eco2.odb $@; \
	else \
	  ECO_FROM=5_eco2 ECO_STAGE=5_eco3 ECO_LIST=$(BUILD)/reports/5_eco3_fixes.txt $(OPENROAD_ECO) flow/eco_last.tcl 2>&1 \
	    | tee $(BUILD)/logs/5_7_eco3.log && test -f $@ || exit 1; \
	  ! test -s $(BUILD)/reports/5_eco3_nets.txt \
	    || OPENROAD="$(OPENROAD)" OPENROAD_ECO="$(OPENROAD_ECO)" flow/marker_rounds.sh 5_eco3 8 fail || { rm -f $@; exit 1; }; \
	fi

# final database, DEF, netlists, abstract and parasitics, then timing in both
# modes and both states of the rounding ties
final: $(BUILD)/6_final.odb $(BUILD)/reports/6_final_timing.txt

settings_6_final.odb = FINAL_FROM=$(FINAL_FROM)
$(HASH)/6_final.odb.sha: flow/final.tcl $(SETUP) $(HASH)/$(FINAL_FROM).odb.built
$(BUILD)/6_final.odb: $(BUILD)/$(FINAL_FROM).odb $(HASH)/6_final.odb.sha
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/logs/6_final.log
	test -f $@ && test -f $(BUILD)/6_final.spef

FINAL_RUNS = $(foreach state,low high,$(addsuffix _$(state),$(TIMING_RUNS)))

settings_6_final_timing.txt = $(FINAL_RUNS)
$(HASH)/6_final_timing.txt.sha: flow/final_report.tcl constraints/kafue_corr_shift.sdc $(SETUP) $(HASH)/6_final.odb.built
$(BUILD)/reports/6_final_timing.txt: $(BUILD)/6_final.odb $(HASH)/6_final_timing.txt.sha
	printf '%s\n' $(FINAL_RUNS) | xargs -P 4 -I RUN sh -c 'set -- $$(echo RUN | tr _ " "); \
	  TIMING_MODE=$$1 TIMING_CORNER=$$2 ROUNDING_STATE=$$3 $(OPENROAD) flow/final_report.tcl \
	    > $(BUILD)/logs/6_timing_RUN.log 2>&1'
	$(foreach run,$(FINAL_RUNS),{ $(call spef_names,$(BUILD)/logs/6_timing_$(run).log); } && ) true
	cat $(foreach run,$(FINAL_RUNS),$(BUILD)/reports/6_final_$(run).txt) | grep '^summary' > $@
	cat $@

gds: $(BUILD)/6_final.gds

$(HASH)/6_final.gds.sha: flow/gds.sh $(HASH)/6_final.odb.built
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(HASH)/6_final.gds.sha
	flow/gds.sh 2>&1 | tee $(BUILD)/logs/6_gds.log

# hand-off views: GDS, abstract, Liberty a corner, netlist, parasitics and
# constraints for each mode and corner
VIEWS = $(BUILD)/views
VIEW_SDC = $(foreach run,$(TIMING_RUNS),$(VIEWS)/kafue_corr_$(run).sdc)

views: $(BUILD)/6_final.gds $(VIEWS)/kafue_corr_slow.lib $(VIEWS)/kafue_corr_fast.lib $(VIEW_SDC)
	cp $(BUILD)/6_final.gds $(VIEWS)/kafue_corr.gds
	cp $(BUILD)/6_final.lef $(VIEWS)/kafue_corr.lef
	cp $(BUILD)/6_final.v $(VIEWS)/kafue_corr.v
	cp $(BUILD)/6_final.spef $(VIEWS)/kafue_corr.spef
	rm -f $(VIEWS)/kafue_corr_func.sdc $(VIEWS)/kafue_corr_shift.sdc
	ls -l $(VIEWS)

$(HASH)/kafue_corr_%.lib.sha: flow/views.tcl $(SETUP) $(HASH)/6_final.odb.built FORCE
	+@$(if $(shell $(hash_inputs)),,rm -f $@.new; false)

$(VIEWS)/kafue_corr_%.lib: $(BUILD)/6_final.odb $(HASH)/kafue_corr_%.lib.sha
	VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(BUILD)/logs/6_view_$*.log 2>&1
	$(call spef_names,$(BUILD)/logs/6_view_$*.log)
	test -f $@

# The flow's constraints with the port budgets as numbers, one file for each
# mode and corner. A file that fails the check is removed.
$(HASH)/kafue_corr_%.sdc.sha: flow/handoff_sdc.tcl scripts/check_handoff_sdc.py \
	constraints/kafue_corr_shift.sdc $(SETUP) $(HASH)/6_final.odb.built FORCE
	+@$(if $(shell $(hash_inputs)),,rm -f $@.new; false)

.PRECIOUS: $(HASH)/kafue_corr_%.sdc.sha

$(VIEWS)/kafue_corr_%.sdc: $(BUILD)/6_final.odb $(HASH)/kafue_corr_%.sdc.sha
	HANDOFF_VIEW=$* $(OPENROAD) flow/handoff_sdc.tcl > $(BUILD)/logs/6_handoff_$*.log 2>&1
	$(call spef_names,$(BUILD)/logs/6_handoff_$*.log)
	scripts/check_handoff_sdc.py $(BUILD)/6_final.lef $@ || { rm -f $@; false; }

early: $(BUILD)/3_place.odb
	signoff run signoff/kafue_corr.toml -D build=$(BUILD) --early $(BUILD)/3_place.odb

check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

check-flow: $(BUILD)/3_place.odb
	scripts/check_flow.sh

# the bench's long level at the largest frame heights and width
long-levels:
	rm -rf build/long_levels
	tests/long_levels.sh build/long_levels

xcheck:
	scripts/xcheck.sh

# the project's own checks of targets that sign-off does not measure
CHECK_STAGE ?= 3_place

check-targets: $(BUILD)/$(CHECK_STAGE).odb
	CHECK_STAGE=$(CHECK_STAGE) scripts/check_targets.sh

check-figures:
	scripts/check_figures.py $(FIGURES_FROM)

FIGURES_FROM ?= build/signoff/ci_function

# scan shift through all 16 chains on the final netlist
scan-shift: $(BUILD)/6_final.odb
	scripts/scan_shift.sh $(BUILD)/6_final.odb

# the clock report, the common part between regions and the census on the
# final database; each report prints, and any failure fails the target. The
# clock report stops with FLW-0140 on a missed target, and its misses are
# then judged against the pending list's clock_report rows.
CLOCK_CHECKS = clock_status=0; \
	CLOCK_STAGE=6_final CLOCK_SPEF=$(BUILD)/6_final.spef $(OPENROAD) scripts/clock_report.tcl \
	  > $(BUILD)/logs/6_final_clock.log 2>&1 || grep -q 'ERROR FLW-0140' $(BUILD)/logs/6_final_clock.log || clock_status=1; \
	scripts/clock_pending.py $(BUILD)/reports/6_final_clock.txt || clock_status=1; \
	{ $(call spef_names,$(BUILD)/logs/6_final_clock.log); } || clock_status=1; \
	CLOCK_STAGE=6_final CLOCK_SPEF=$(BUILD)/6_final.spef $(OPENROAD) scripts/clock_common.tcl \
	  > $(BUILD)/logs/6_final_clock_common.log 2>&1 || clock_status=1; \
	{ $(call spef_names,$(BUILD)/logs/6_final_clock_common.log); } || clock_status=1; \
	CLOCK_STAGE=6_final $(OPENROAD) scripts/clock_census.tcl > $(BUILD)/logs/6_final_clock_census.log 2>&1 || clock_status=1; \
	cat $(BUILD)/reports/6_final_clock.txt $(BUILD)/reports/6_final_clock_common.txt \
	  $(BUILD)/reports/6_final_clock_census.txt; \
	test $$clock_status = 0

clock-report: $(BUILD)/6_final.odb scripts/clock_report.tcl scripts/clock_common.tcl scripts/clock_census.tcl \
	  scripts/clock_pending.py
	rm -f $(BUILD)/reports/6_final_clock.txt $(BUILD)/reports/6_final_clock_common.txt \
	  $(BUILD)/reports/6_final_clock_census.txt
	$(CLOCK_CHECKS)

# The full sign-off run on the final database, then the project's own
# scripts. Every part runs, and any failure fails the target.
SIGNOFF_OUT ?= build/signoff/kafue_corr
# --record renews runs/signoff.csv, the figures that the check 'record'
# compares each later run with
SIGNOFF_FLAGS ?=

# The base is signed off while the B stepping is built on it, then the B
# stepping is signed off, so that the base's verdict does not wait for the
# respin. Each sign-off part notes its status in a file and goes on, and the
# last line fails the target if either failed. The base's part runs in the
# background with its output in logs/signoff_base.log, which the third line
# waits for and prints. The own checks are called directly: a recipe line
# that names the make command runs even under make -n, so only the line that
# builds the respin names it.
SIGNOFF_STATUS = $(BUILD)/signoff_status
signoff: views $(BUILD)/reports/6_final_timing.txt
	rm -f $(SIGNOFF_STATUS).base $(SIGNOFF_STATUS).b
	{ status=0; \
	signoff run signoff/kafue_corr.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	scripts/check_figures.py $(SIGNOFF_OUT) || status=1; \
	CHECK_STAGE=6_final scripts/check_targets.sh || status=1; \
	{ $(CLOCK_CHECKS); } || status=1; \
	scripts/scan_shift.sh $(BUILD)/6_final.odb || status=1; \
	scripts/xcheck.sh || status=1; \
	echo $$status > $(SIGNOFF_STATUS).base; } > $(BUILD)/logs/signoff_base.log 2>&1 &
	$(MAKE) --no-print-directory respin
	while ! test -f $(SIGNOFF_STATUS).base; do sleep 20; done; cat $(BUILD)/logs/signoff_base.log
	status=0; \
	$(RESPIN_SIGNOFF) \
	$(RESPIN_CHECKS) \
	echo $$status > $(SIGNOFF_STATUS).b
	@echo "base: $$(cat $(SIGNOFF_STATUS).base), B stepping: $$(cat $(SIGNOFF_STATUS).b) (0 passed)"; \
	test "$$(cat $(SIGNOFF_STATUS).base)$$(cat $(SIGNOFF_STATUS).b)" = 00

# continuous integration: the bench on the RTL with its mutants and coverage, the long
# levels, the four-state check and the stale line-buffer runs, then the flow
# through placement with its own checks and the early sign-off run
SIGNOFF_CORES ?= 8

ci:
	signoff run signoff/kafue_corr.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_function
	scripts/check_figures.py build/signoff/ci_function
	$(MAKE) long-levels
	$(MAKE) xcheck
	tests/clock_pending.sh
	tests/stale_lines.sh build/stale_lines
	$(MAKE) place
	$(MAKE) check-flow
	$(MAKE) check-floorplan
	$(MAKE) check-targets CHECK_STAGE=3_place
	signoff run signoff/kafue_corr.toml -D build=$(BUILD) --early $(BUILD)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/ci_early

# Hashes for a build folder that holds outputs from before them, so that none
# runs again. Every output is held old (-o) meanwhile, so no stage can run.
ADOPTED = $(patsubst $(BUILD)/%,%,$(wildcard $(addprefix $(BUILD)/,$(HASHED))))

adopt-hashes:
	rm -rf $(HASH)
	mkdir -p $(HASH)
	@$(MAKE) --no-print-directory -s $(addprefix -o $(BUILD)/,$(HASHED)) FORCE \
	  $(foreach output,$(ADOPTED),$(HASH)/$(notdir $(output)).sha) \
	  $(foreach output,$(filter %.odb %.v,$(ADOPTED)),$(HASH)/$(output).built)
	@for output in $(ADOPTED); do \
	  name=$(HASH)/$${output##*/}; \
	  touch -r $(BUILD)/$$output $$name.sha; \
	  test ! -f $$name.built || touch -r $(BUILD)/$$output $$name.built; \
	done
	ls $(HASH)

clean:
	rm -rf $(BUILD)

include flow/respin.mk
