export DESIGN_NAME = lfib_lane
export DESIGN_NICKNAME = lfib_lane
export PLATFORM = asap7

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export ROOT

# sources
export VERILOG_FILES = $(addprefix $(ROOT)/rtl/, \
  lfib_pkg.sv \
  lfib_sram_256x32.sv \
  lfib_sram_256x64.sv \
  lfib_sram_256x34.sv \
  lfib_clock_gate.sv \
  lfib_sync.sv \
  lfib_secded_encode.sv \
  lfib_secded_decode.sv \
  lfib_crc_hash.sv \
  lfib_member_index.sv \
  lfib_range_check.sv \
  lfib_write_buffer.sv \
  lfib_table_clear.sv \
  lfib_lane.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ROOT)/constraints/lfib_lane.sdc

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# mapping
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
