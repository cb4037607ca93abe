SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

DESIGN = kafue_corr
BUILD ?= build/$(DESIGN)
RTL ?= $(sort $(wildcard rtl/*.sv))
SPARE_CELLS_TCL ?=

export FLOW_HOME
export BUILD_DIR = $(abspath $(BUILD))
export SPARE_CELLS_TCL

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
SETUP = flow/setup.tcl constraints/kafue_corr_func.sdc

.PHONY: synth floorplan place report early check-floorplan check-flow xcheck ci clean

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb $(BUILD)/reports/2_floorplan_cells.txt
place: $(BUILD)/3_place.odb $(BUILD)/reports/3_place_cells.txt $(BUILD)/reports/3_place_timing.txt

# synthesis
$(BUILD)/1_synth.v: $(RTL) flow/config.mk constraints/kafue_corr_func.sdc
	mkdir -p $(BUILD)/reports
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/reports/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# floorplan, scan flops, macros, pins and taps, then the grid
$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl flow/scan_replace.tcl $(SETUP)
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_1_floorplan.log
	test -f $@

$(BUILD)/2_floorplan.odb: $(BUILD)/2_1_floorplan.odb flow/pdn.tcl $(SETUP)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/2_2_pdn.log
	test -f $@

$(BUILD)/reports/%_cells.txt: $(BUILD)/%.odb flow/report_cells.tcl
	CELL_STAGE=$* $(OPENROAD) flow/report_cells.tcl > $(BUILD)/logs/$*_cells.log 2>&1
	cat $@

# placement and scan chains
$(BUILD)/3_1_place_gp.odb: $(BUILD)/2_floorplan.odb flow/global_place.tcl $(SETUP)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/3_1_place_gp.log
	test -f $@

$(BUILD)/3_place.odb: $(BUILD)/3_1_place_gp.odb flow/place.tcl flow/scan_stitch.tcl $(SETUP) $(SPARE_CELLS_TCL)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_2_place.log
	test -f $@

# timing in both modes, setup at the slow corner and hold at the fast one
TIMING_RUNS = func_slow func_fast shift_slow shift_fast

$(BUILD)/reports/3_place_timing.txt: $(BUILD)/3_place.odb flow/report_timing.tcl constraints/kafue_corr_shift.sdc $(SETUP)
	for run in $(TIMING_RUNS); do \
	  TIMING_MODE=$${run%_*} TIMING_CORNER=$${run#*_} $(OPENROAD) flow/report_timing.tcl \
	    > $(BUILD)/logs/3_3_timing_$$run.log 2>&1 || exit 1; \
	done
	cat $(foreach run,$(TIMING_RUNS),$(BUILD)/reports/3_place_$(run).txt) | grep '^summary' > $@
	cat $@

report: $(BUILD)/reports/3_place_timing.txt

early: $(BUILD)/3_place.odb
	signoff run signoff/kafue_corr.toml --early $(BUILD)/3_place.odb

check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

check-flow: $(BUILD)/3_place.odb
	scripts/check_flow.sh

xcheck:
	scripts/xcheck.sh

# continuous integration: the bench on the RTL with its mutants, then the flow
# through placement with its own checks and the early sign-off run
SIGNOFF_CORES ?= 8

ci:
	signoff run signoff/kafue_corr.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_function
	$(MAKE) xcheck
	$(MAKE) place
	$(MAKE) check-flow
	$(MAKE) check-floorplan
	signoff run signoff/kafue_corr.toml --early $(BUILD)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/ci_early

clean:
	rm -rf $(BUILD)
