SHELL := /bin/bash
export TMPDIR := /tmp

include mk/bench.mk
include mk/model.mk
include flow/flow.mk
include flow/top/top.mk

LEVELS := lfib_lane lfib_update lfib_top

.PHONY: all test ci lock design-checks early

all: flow top-place

# what CI runs on every landing
test: ci
ci:
	bash scripts/ci.sh
