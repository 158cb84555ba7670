GATES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# clock gate enables of the SRAM wrappers, with each gate also forced open
.PHONY: gate-enables

gate-enables:
	python3 $(GATES_ROOT)/tests/clock_gates/run_gates.py --work $(GATES_ROOT)/build/gate_enables
