SHELL := /bin/bash
export TMPDIR := /tmp

include mk/bench.mk
include mk/model.mk
include flow/flow.mk
include flow/top/top.mk
include mk/checks.mk

.PHONY: all test ci signoff

all: flow flow-lfib_top

# what CI runs on every landing
test: ci
ci:
	bash scripts/ci.sh

# every level from a clean checkout to GDS, then sign-off and the own checks; hours, outside CI
signoff:
	bash scripts/signoff_all.sh
