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
VIEW_BUILD ?= build/flow/lfib_top
.PHONY: view-readback
view-readback:
	@env $(call flow_environment,lfib_top) python3 $(CHECKS_ROOT)/scripts/view_readback.py $(VIEW_BUILD) \
	  $(if $(VIEW_PARTITIONS),--partitions $(VIEW_PARTITIONS)) $(if $(VIEW_WORK),--work $(VIEW_WORK))
