CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_LEVELS := lfib_lane lfib_update lfib_top

# own checks of every level
.PHONY: scan-shift four-state slvt-share

scan-shift:
	python3 $(CHECKS_ROOT)/scripts/scan_shift.py --work $(CHECKS_ROOT)/build/checks/scan_shift $(CHECKS_LEVELS)

four-state:
	python3 $(CHECKS_ROOT)/scripts/four_state.py --work $(CHECKS_ROOT)/build/checks/four_state $(CHECKS_LEVELS)

slvt-share:
	python3 $(CHECKS_ROOT)/scripts/slvt_share.py $(CHECKS_LEVELS)

# the top's hand-off views read back as chip integration reads them, against the top's own layout
# VIEW_BUILD is a build folder of the top, VIEW_PARTITIONS the folder of
# the partitions' builds beside it, if elsewhere, and VIEW_WORK takes the sessions.
# With VIEW_AGAINST, the work folder of another build's read-back, the finished read-back in VIEW_WORK
# is compared with it instead: pins and sizes of every level's LEF, and view timing and clock latency.
VIEW_BUILD ?= build/flow/lfib_top
.PHONY: view-readback
view-readback:
	@env $(call flow_environment,lfib_top) python3 $(CHECKS_ROOT)/scripts/view_readback.py $(VIEW_BUILD) \
	  $(if $(VIEW_PARTITIONS),--partitions $(VIEW_PARTITIONS)) $(if $(VIEW_WORK),--work $(VIEW_WORK)) \
	  $(if $(VIEW_AGAINST),--against $(VIEW_AGAINST))

# power by level, group, unit, threshold voltage class and clock, from each level's sign-off run and final netlist
# POWER_SIGNOFF is the folder of the sign-off runs, POWER_FLOW that of the builds.
POWER_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff
POWER_FLOW ?= $(CHECKS_ROOT)/build/flow
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(CHECKS_ROOT)/build/checks
	python3 $(CHECKS_ROOT)/scripts/power_breakdown.py \
	  $(foreach level,$(CHECKS_LEVELS),--level $(level)=$(POWER_SIGNOFF)/$(level),$(POWER_FLOW)/$(level)/6_final.v) \
	  --limits $(CHECKS_ROOT)/signoff --json $(CHECKS_ROOT)/build/checks/power_breakdown.json \
	  > $(CHECKS_ROOT)/build/checks/power_breakdown.rst
	@grep -A12 '^lfib_top$$' $(CHECKS_ROOT)/build/checks/power_breakdown.rst | tail -n +4
