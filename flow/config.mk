# TRB synthesis

export DESIGN_NAME = trb
export PLATFORM = asap7

TRB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Sources
export VERILOG_FILES ?= $(sort $(wildcard $(TRB_ROOT)/rtl/*.sv))
export SDC_FILE = $(TRB_ROOT)/constraints/trb_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM bank, kept as a black box
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Map at the slow corner, LVT first, so flops and clock cells are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Map adders and logic through ABC at the clock period. The stock adder map
# (FAx1, HAxp5) and Yosys's own ABC pass leave multiply-adds too slow at SS.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 941

# Keep every build the same for the same sources
export SYNTH_REPEATABLE_BUILD = 1
