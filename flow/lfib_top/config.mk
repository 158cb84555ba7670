export DESIGN_NAME = lfib_top
export DESIGN_NICKNAME = lfib_top
export PLATFORM = asap7

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export ROOT

# sources
# The partitions are black boxes here; their views come in at the floorplan.
export VERILOG_FILES = $(ROOT)/rtl/lfib_pkg.sv $(filter-out $(ROOT)/rtl/lfib_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = lfib_lane lfib_update
export SDC_FILE = $(ROOT)/constraints/lfib_top.sdc

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# mapping
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
