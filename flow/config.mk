# Synthesis settings for OpenROAD-flow-scripts

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)

export PLATFORM = asap7
export DESIGN_NAME = doppler_tracker
export DESIGN_NICKNAME = doppler_tracker

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# SRAM views from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Libraries, with LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
# Keep every module, so that cells carry their unit's name and the wrappers stay whole.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Map adders with Yosys rather than the platform's full-adder cells, which are too slow at 1 ns.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
