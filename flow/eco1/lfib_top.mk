include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../lfib_top/config.mk)

# the patched sources of ECO 1
export VERILOG_FILES := $(patsubst $(ROOT)/rtl/%,$(ROOT)/build/eco1/src/rtl/%,$(VERILOG_FILES))
