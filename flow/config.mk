export PLATFORM    = asap7
export DESIGN_NAME = kafue_corr

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/kafue_corr_func.sdc

# Yosys's own parser rejects size casts in a return statement, which the RTL
# uses, so the SystemVerilog goes through slang.
export SYNTH_HDL_FRONTEND = slang

# macros
MACROS = fakeram_256x128 fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# synthesis at the slow corner
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and the synth pass's own ABC leave the
# 8x8 multipliers too slow for 943 ps, so both are left out and the speed
# script maps the whole design once.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# keep every unit as a module, so that cells carry their unit's name
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
