ifndef flow_stage
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../top/top.mk)
endif

# ECO 1 on the routed layouts of release 1.0, in build/eco1
# The released build in build/flow is the start and is only read. The ECO's lane database takes the place of the
# fill stage's, so the released final, stream, timing and view steps run on it unchanged.
ECO1_FLOW := $(FLOW_ROOT)/flow/eco1
ECO1_BUILD := $(FLOW_ROOT)/build/eco1/flow
ECO1_SOURCES := $(FLOW_ROOT)/build/eco1/src

# $(1) level, $(2) stage, $(3) stage before, $(4) files, $(5) settings, $(6) output, $(7) commands
define eco1_stage
.PHONY: eco1-$(1)-$(2)
eco1-$(1)-$(2): $(if $(3),eco1-$(1)-$(3))
	@mkdir -p $(ECO1_BUILD)/$(1)/logs $(ECO1_BUILD)/$(1)/reports
	@cd $(ECO1_BUILD)/$(1) && \
	key=$$$$( { cat $(if $(3),$(3).key) $(4); echo '$(5)'; } | sha256sum | cut -c1-64 ) && \
	if [ -f $(6) ] && [ "$$$$key" = "$$$$(cat $(2).key 2>/dev/null)" ]; then \
	  echo "eco1 $(1) $(2): inputs unchanged"; \
	else \
	  rm -f $(2).key && echo "eco1 $(1) $(2): running" && start=$$$$(date +%s) && \
	  { $(7); } && echo $$$$key > $(2).key && echo "eco1 $(1) $(2): done in $$$$(( $$$$(date +%s) - start )) s"; \
	fi
endef

# patched sources
.PHONY: eco1-sources
eco1-sources:
	@bash $(FLOW_ROOT)/scripts/eco1_sources.sh

# synthesis of the patched RTL, for equivalence only
# A full synthesis maps the whole lane anew, and the equivalence check then cannot decide the hash and SEC-DED cones
# against the released mapping within its limits (72 registers undecided). The netlist for equivalence is therefore
# the released synthesis with the input cones of the registers whose RTL changed taken from the full synthesis.
eco1_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO1_FLOW)/$(1).mk \
  WORK_HOME=$(ECO1_BUILD)/$(1)/orfs NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)"

$(eval $(call eco1_stage,lfib_lane,1_synth,,$(ECO1_FLOW)/lfib_lane.mk $(FLOW_ROOT)/flow/lfib_lane/config.mk \
  $(ECO1_SOURCES)/rtl/*.sv $(FLOW_ROOT)/constraints/lfib_lane.sdc $(FLOW_BUILD)/lfib_lane/1_synth.v \
  $(FLOW_ROOT)/scripts/eco_synth_splice.py $(ECO1_FLOW)/changed_registers.txt,$(SYNTH_DONT_USE),1_synth.v,\
  $(call eco1_orfs,lfib_lane) clean_synth > logs/1_synth.log 2>&1 && \
  $(call eco1_orfs,lfib_lane) synth >> logs/1_synth.log 2>&1 || { tail -40 logs/1_synth.log; exit 1; }; \
  cp orfs/results/asap7/lfib_lane/base/1_2_yosys.v 1_synth_full.v && \
  cp orfs/reports/asap7/lfib_lane/base/synth_stat.txt reports/synth_stat.txt && \
  python3 $(FLOW_ROOT)/scripts/eco_synth_splice.py $(FLOW_BUILD)/lfib_lane/1_synth.v 1_synth_full.v 1_synth.v \
    --registers $(ECO1_FLOW)/changed_registers.txt > logs/splice.log 2>&1 || { cat logs/splice.log; exit 1; }))

eco1-lfib_lane-1_synth: eco1-sources

# the lane's ECO on its released routed database
eco1_lane_start = $(FLOW_BUILD)/lfib_lane
$(eval $(call eco1_stage,lfib_lane,5_4_fill,,$(ECO1_FLOW)/lane_eco.tcl $(ECO1_FLOW)/lane_route.py \
  $(ECO1_FLOW)/lane_fill.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/load.tcl \
  $(FLOW_ROOT)/constraints/lfib_lane.sdc $(eco1_lane_start)/6_final.odb $(eco1_lane_start)/6_final.spef,\
  $(ROUTE_SETTINGS) $(FILL_SETTINGS),5_4_fill.odb,\
  env $(call flow_environment,lfib_lane) START_BUILD=$(eco1_lane_start) openroad -exit -no_init -threads $(FLOW_THREADS) \
    $(ECO1_FLOW)/lane_eco.tcl > logs/lane_eco.log 2>&1 || { tail -40 logs/lane_eco.log; exit 1; }; \
  env $(call flow_environment,lfib_lane) openroad -exit -no_init -threads $(FLOW_THREADS) -python \
    $(ECO1_FLOW)/lane_route.py > logs/lane_route.log 2>&1 || { tail -40 logs/lane_route.log; exit 1; }; \
  env $(call flow_environment,lfib_lane) openroad -exit -no_init -threads $(FLOW_THREADS) \
    $(ECO1_FLOW)/lane_fill.tcl > logs/lane_fill.log 2>&1 || { tail -40 logs/lane_fill.log; exit 1; }))

$(eval $(call eco1_stage,lfib_lane,6_final,5_4_fill,$(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/load.tcl \
  $(FLOW_ROOT)/constraints/lfib_lane.sdc,,6_final.odb,\
  $(call openroad_stage,lfib_lane,final)))

$(eval $(call eco1_stage,lfib_lane,6_gds,6_final,,$(GDS_FILES),6_final.gds,\
  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt --output klayout.lyt \
    --lef-files $(TECH_LEF_FILE) $(CELL_LEF_FILES) $(SRAM_LEF_FILES) --reference-dir . && \
  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=lfib_lane -rd in_def=6_final.def -rd in_files="$(GDS_FILES)" \
    -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt -rd out_file=6_final.gds \
    -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -40 logs/gds.log; exit 1; }))

$(eval $(call eco1_stage,lfib_lane,6_timing,6_final,$(FLOW_SCRIPTS)/timing_final.tcl $(FLOW_SCRIPTS)/corners.tcl \
  $(FLOW_SCRIPTS)/load.tcl $(FLOW_ROOT)/constraints/lfib_lane.sdc $(FLOW_ROOT)/constraints/lfib_lane_shift.sdc,,\
  reports/timing_final_func.txt,\
  $(call openroad_stage,lfib_lane,timing_final,MODE=func,_func) && \
  $(call openroad_stage,lfib_lane,timing_final,MODE=shift,_shift)))

$(eval $(call eco1_stage,lfib_lane,abstract_final,6_final,$(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/load.tcl \
  $(FLOW_ROOT)/constraints/lfib_lane.sdc,,abstract/lfib_lane.lef,\
  $(foreach corner,$(FLOW_CORNERS),$(call openroad_stage,lfib_lane,abstract,SOURCE=6_final CORNER=$(corner),_$(corner)) &&) true))

$(eval $(call eco1_stage,lfib_lane,layout_image,6_gds,$(FLOW_SCRIPTS)/layout_image.py,,reports/layout.png,\
  klayout -zz -rd gds=6_final.gds -rd layer_properties=$(KIT)/KLayout/asap7.lyp -rd image=reports/layout.png \
    -r $(FLOW_SCRIPTS)/layout_image.py > logs/layout_image.log 2>&1 || { tail -40 logs/layout_image.log; exit 1; }))

.PHONY: eco1-lfib_lane
eco1-lfib_lane: eco1-lfib_lane-1_synth eco1-lfib_lane-6_gds eco1-lfib_lane-6_timing eco1-lfib_lane-abstract_final \
  eco1-lfib_lane-layout_image

# the top on the ECO lane's views, its own layout as released
# The update partition is unchanged, so its released build stands beside the ECO lane.
eco1_partition = $(if $(filter lfib_lane,$(1)),$(ECO1_BUILD),$(FLOW_BUILD))/$(1)
eco1_partition_lefs = $(foreach level,$(TOP_PARTITIONS),$(call eco1_partition,$(level))/abstract/$(level).lef)
eco1_partition_libs = $(foreach level,$(TOP_PARTITIONS),$(call eco1_partition,$(level))/abstract/$(level)_$(1).lib)
eco1_partition_clocks = $(foreach level,$(TOP_PARTITIONS),$(call eco1_partition,$(level))/abstract/$(level)_$(1).clock)
eco1_partition_gds = $(foreach level,$(TOP_PARTITIONS),$(call eco1_partition,$(level))/6_final.gds)

eco1_top_environment = $(top_environment) PARTITION_LEFS="$(eco1_partition_lefs)" \
  LIB_FILES_SS="$(call corner_lib_files,SS) $(call eco1_partition_libs,ss)" \
  LIB_FILES_TT="$(call corner_lib_files,TT) $(call eco1_partition_libs,tt)" \
  LIB_FILES_FF="$(call corner_lib_files,FF) $(call eco1_partition_libs,ff)"

eco1_top_stage = env $(eco1_top_environment) $(2) openroad -exit -no_init -threads $(FLOW_THREADS) $(1) \
  > logs/$(basename $(notdir $(1)))$(3).log 2>&1 || { tail -40 logs/$(basename $(notdir $(1)))$(3).log; exit 1; }

eco1_top_stream = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt --output klayout.lyt \
    --lef-files $(TECH_LEF_FILE) $(CELL_LEF_FILES) $(SRAM_LEF_FILES) $(eco1_partition_lefs) --reference-dir . && \
  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=lfib_top -rd in_def=6_final.def \
    -rd in_files="$(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(eco1_partition_gds)" \
    -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt -rd out_file=6_final.gds \
    -r $(FLOW_HOME)/util/def2stream.py > logs/stream.log 2>&1 || { tail -40 logs/stream.log; exit 1; }

eco1-lfib_top-1_synth: eco1-sources

$(eval $(call eco1_stage,lfib_top,1_synth,,$(ECO1_FLOW)/lfib_top.mk $(FLOW_ROOT)/flow/lfib_top/config.mk $(TOP_FLOW)/top.mk \
  $(ECO1_SOURCES)/rtl/*.sv $(FLOW_ROOT)/constraints/lfib_top.sdc,$(SYNTH_DONT_USE),1_synth.v,\
  $(call eco1_orfs,lfib_top) clean_synth > logs/1_synth.log 2>&1 && \
  $(call eco1_orfs,lfib_top) $(ECO1_BUILD)/lfib_top/orfs/results/asap7/lfib_top/base/1_2_yosys.v >> logs/1_synth.log 2>&1 \
    || { tail -40 logs/1_synth.log; exit 1; }; \
  perl -0pe 's/\b(lfib_(?:lane|update)) \#\(.*?\n\s*\) (u_\w+)/$$$$1 $$$$2/sg' \
    orfs/results/asap7/lfib_top/base/1_2_yosys.v > 1_synth.v && \
  cp orfs/reports/asap7/lfib_top/base/synth_stat.txt reports/synth_stat.txt))

# The released fill database is the start, with the ECO lane's abstract in place of the released one, and the top's
# final stage runs on it again with the ECO lane's views.
eco1-lfib_top-5_5_fill: eco1-lfib_lane-abstract_final

$(eval $(call eco1_stage,lfib_top,5_5_fill,,$(ECO1_FLOW)/top_views.tcl $(FLOW_BUILD)/lfib_top/5_5_fill.odb \
  $(ECO1_BUILD)/lfib_lane/abstract/lfib_lane.lef,,5_5_fill.odb,\
  ln -sfn ../../flow/lfib_update ../lfib_update && \
  env START_BUILD=$(FLOW_BUILD)/lfib_top LANE_LEF=$(ECO1_BUILD)/lfib_lane/abstract/lfib_lane.lef \
    openroad -exit -no_init -threads 1 $(ECO1_FLOW)/top_views.tcl > logs/top_views.log 2>&1 || { tail -20 logs/top_views.log; exit 1; }))

eco1-lfib_top-6_final: eco1-lfib_lane-abstract_final eco1-lfib_lane-6_gds

$(eval $(call eco1_stage,lfib_top,6_final,5_5_fill,$(TOP_FLOW)/final.tcl $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/layout_picture.py \
  $(eco1_partition_gds) $(eco1_partition_lefs) $(call eco1_partition_libs,ss) $(call eco1_partition_libs,ff),,6_final.gds,\
  $(call eco1_top_stage,$(TOP_FLOW)/final.tcl) && $(eco1_top_stream) && $(top_picture)))

$(eval $(call eco1_stage,lfib_top,abstract_final,6_final,$(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/load.tcl \
  $(FLOW_ROOT)/constraints/lfib_top.sdc $(call eco1_partition_libs,ss) $(call eco1_partition_libs,tt) \
  $(call eco1_partition_libs,ff) $(call eco1_partition_clocks,ss) $(call eco1_partition_clocks,tt) \
  $(call eco1_partition_clocks,ff),,abstract/lfib_top.lef,\
  $(foreach corner,SS TT FF,$(call eco1_top_stage,$(FLOW_SCRIPTS)/abstract.tcl,SOURCE=6_final CORNER=$(corner),_$(corner)) &&) true))

.PHONY: eco1-lfib_top eco1-flow
eco1-lfib_top: eco1-lfib_top-1_synth eco1-lfib_top-6_final eco1-lfib_top-abstract_final
eco1-flow: eco1-lfib_lane eco1-lfib_top
