SHELL := /bin/bash
export TMPDIR := /tmp

include mk/bench.mk
include mk/model.mk
include flow/flow.mk
include flow/top/top.mk
include mk/checks.mk
include mk/formal.mk
include mk/gates.mk

.PHONY: all test ci signoff

all: flow flow-lfib_top

# what CI runs on every landing
test: ci
ci:
	bash scripts/ci.sh

# every level from a clean checkout to GDS, then sign-off and the own checks; hours, outside CI
signoff:
	bash scripts/signoff_all.sh

# views for chip integration, one folder a level, in build/handoff. A missing view fails.
# The views of releases 1.0 and 1.1 are made at their own commits (README, section Earlier releases).
HANDOFF_LEVELS := lfib_lane lfib_update lfib_top

# $(1) build folder of the level, $(2) level, $(3) handoff folder
handoff_level = mkdir -p $(3) && \
  if [ $(2) = lfib_top ]; then spefs="6_final_SS.spef 6_final_TT.spef 6_final_FF.spef"; else spefs=6_final.spef; fi && \
  for view in 6_final.gds 6_final.v $$spefs abstract/$(2).lef abstract/$(2)_ss.lib abstract/$(2)_tt.lib abstract/$(2)_ff.lib \
    abstract/$(2)_ss.clock abstract/$(2)_tt.clock abstract/$(2)_ff.clock; do \
    cp $(1)/$$view $(3)/$$(basename $$view | sed "s/^6_final/$(2)/") || exit 1; \
  done && \
  cp constraints/$(2).sdc constraints/$(2)_shift.sdc $(3)/

.PHONY: handoff
handoff: flow flow-lfib_top
	@$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,build/flow/$(level),$(level),build/handoff/$(level)) && ) true

# a build beside this one (BEFORE, a project root) against this one: layout files and sign-off figures, level by level
.PHONY: compare-builds
compare-builds:
	@test -n "$(BEFORE)" || { echo "compare-builds: set BEFORE to the other build's project root"; exit 1; }
	python3 scripts/compare_builds.py $(BEFORE) .

# clk on the top's final layout, one session a corner: the top's registers and each partition's against their mean
.PHONY: clock-table
clock-table:
	@mkdir -p $(FLOW_BUILD)/checks
	@for corner in SS TT FF; do \
	  env $(top_environment) FLOW_BUILD=$(FLOW_BUILD) CORNER=$$corner openroad -exit -no_init -no_splash -threads 2 $(FLOW_ROOT)/scripts/clock_table.tcl \
	    > $(FLOW_BUILD)/checks/clock_table_$$corner.log 2>&1 || { tail -20 $(FLOW_BUILD)/checks/clock_table_$$corner.log; exit 1; }; \
	  grep -E '^(SS|TT|FF) ' $(FLOW_BUILD)/checks/clock_table_$$corner.log; \
	done
