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
