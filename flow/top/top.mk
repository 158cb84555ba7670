ifndef flow_stage
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../flow.mk)
endif

TOP_FLOW := $(FLOW_ROOT)/flow/top
TOP_PARTITIONS := lfib_update lfib_lane

# floorplan
TOP_FLOORPLAN_SETTINGS = CHANNEL_WIDTH=12 EDGE_MARGIN=4 PARTITION_HALO=1 BAND_HEIGHT=$(BAND_HEIGHT)

# power grid
TOP_GRID_SETTINGS = STRAP_PITCH_M7=10.8 STRAP_PITCH_M8=6 STRAP_PITCH_M9=6

# placement
TOP_PLACE_SETTINGS = PLACE_DENSITY=0.55 SCAN_FIRST_CHAIN=11

# clock tree
TOP_CTS_SETTINGS =

# routing
TOP_ROUTE_SETTINGS = ROUTE_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 ROUTE_ITERATIONS=64

# ECO on the routed top: margins of slew and capacitance on extracted wires, and of hold
TOP_ECO_SETTINGS = ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 ECO_HOLD_MARGIN=10

# scan chains by clock
SCAN_CHAINS_lfib_top := clk clk

# partition views, read at the slow corner
top_partition_lefs = $(foreach level,$(TOP_PARTITIONS),$(FLOW_BUILD)/$(level)/abstract/$(level).lef)
top_partition_libs = $(foreach level,$(TOP_PARTITIONS),$(FLOW_BUILD)/$(level)/abstract/$(level)_$(1).lib)
top_partition_clocks = $(foreach level,$(TOP_PARTITIONS),$(FLOW_BUILD)/$(level)/abstract/$(level)_$(1).clock)

# partitions' routed layouts, and the streams that the top's GDS is merged from
top_partition_gds = $(foreach level,$(TOP_PARTITIONS),$(FLOW_BUILD)/$(level)/6_final.gds)
top_gds_files = $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(top_partition_gds)

top_environment = $(call flow_environment,lfib_top) TOP_FLOW=$(TOP_FLOW) \
  PARTITION_LEFS="$(top_partition_lefs)" \
  LIB_FILES_SS="$(call corner_lib_files,SS) $(call top_partition_libs,ss)" \
  LIB_FILES_TT="$(call corner_lib_files,TT) $(call top_partition_libs,tt)" \
  LIB_FILES_FF="$(call corner_lib_files,FF) $(call top_partition_libs,ff)" \
  $(TOP_FLOORPLAN_SETTINGS) $(TOP_GRID_SETTINGS) $(TOP_PLACE_SETTINGS) $(TOP_CTS_SETTINGS) $(TOP_ROUTE_SETTINGS) \
  $(TOP_ECO_SETTINGS)

# $(1) script, $(2) extra environment, $(3) log suffix
top_stage = env $(top_environment) $(2) openroad -exit -no_init -threads $(FLOW_THREADS) $(1) \
  > logs/$(basename $(notdir $(1)))$(3).log 2>&1 || { tail -40 logs/$(basename $(notdir $(1)))$(3).log; exit 1; }

# The layer map's LEF paths count from the DEF's folder, so the tech file is written there. The SRAMs inside the
# partitions have no layout of their own.
top_stream = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt --output klayout.lyt \
    --lef-files $(TECH_LEF_FILE) $(CELL_LEF_FILES) $(SRAM_LEF_FILES) $(top_partition_lefs) --reference-dir . && \
  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=lfib_top -rd in_def=6_final.def -rd in_files="$(top_gds_files)" \
    -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt -rd out_file=6_final.gds \
    -r $(FLOW_HOME)/util/def2stream.py > logs/stream.log 2>&1 || { tail -40 logs/stream.log; exit 1; }
top_picture = $(PYTHON_EXE) $(TOP_FLOW)/layout_picture.py 6_final.gds $(KIT)/KLayout/asap7.lyp reports/layout.png \
  > logs/layout_picture.log 2>&1 || { tail -20 logs/layout_picture.log; exit 1; }

# yosys-slang gives each partition instance, a black box, a parameter list copied from a generate loop inside the
# partition, which OpenSTA's Verilog reader refuses, so the list is dropped from the netlist.
$(eval $(call flow_stage,lfib_top,1_synth,,$$(call synth_files,lfib_top) $(TOP_FLOW)/top.mk,$(SYNTH_DONT_USE),1_synth.v,\
  $(call orfs,lfib_top) clean_synth > logs/1_synth.log 2>&1 && \
  $(call orfs,lfib_top) $(FLOW_BUILD)/lfib_top/orfs/results/asap7/lfib_top/base/1_2_yosys.v >> logs/1_synth.log 2>&1 \
    || { tail -40 logs/1_synth.log; exit 1; }; \
  perl -0pe 's/\b(lfib_(?:lane|update)) \#\(.*?\n\s*\) (u_\w+)/$$$$1 $$$$2/sg' \
    orfs/results/asap7/lfib_top/base/1_2_yosys.v > 1_synth.v && \
  cp orfs/reports/asap7/lfib_top/base/synth_stat.txt reports/synth_stat.txt))

$(eval $(call flow_stage,lfib_top,2_floorplan,1_synth,$(TOP_FLOW)/floorplan.tcl $(FLOW_SCRIPTS)/load.tcl \
  $(FLOW_ROOT)/flow/scan/scan_swap.tcl $(FLOW_ROOT)/constraints/lfib_top.sdc \
  $(top_partition_lefs) $(call top_partition_libs,ss),$(TOP_FLOORPLAN_SETTINGS),2_floorplan.odb,\
  $(call top_stage,$(TOP_FLOW)/floorplan.tcl)))

$(eval $(call flow_stage,lfib_top,3_pdn,2_floorplan,$(TOP_FLOW)/pdn.tcl,$(TOP_GRID_SETTINGS),3_pdn.odb,\
  $(call top_stage,$(TOP_FLOW)/pdn.tcl)))

$(eval $(call flow_stage,lfib_top,4_1_place_global,3_pdn,$(TOP_FLOW)/place_global.tcl \
  $(FLOW_ROOT)/flow/scan/scan_stitch.tcl $(FLOW_ROOT)/constraints/lfib_top.sdc,$(TOP_PLACE_SETTINGS) $(SCAN_CHAINS_lfib_top),\
  4_1_place_global.odb,\
  $(call top_stage,$(TOP_FLOW)/place_global.tcl)))

$(eval $(call flow_stage,lfib_top,4_2_place_detail,4_1_place_global,$(TOP_FLOW)/place_detail.tcl,,4_2_place_detail.odb,\
  $(call top_stage,$(TOP_FLOW)/place_detail.tcl)))

$(eval $(call flow_stage,lfib_top,5_timing,4_2_place_detail,$(FLOW_SCRIPTS)/timing.tcl \
  $(FLOW_ROOT)/constraints/lfib_top.sdc $(FLOW_ROOT)/constraints/lfib_top_shift.sdc,,reports/timing_func.txt,\
  $(call top_stage,$(FLOW_SCRIPTS)/timing.tcl,MODE=func,_func) && \
  $(call top_stage,$(FLOW_SCRIPTS)/timing.tcl,MODE=shift,_shift)))

$(eval $(call flow_stage,lfib_top,5_1_cts,4_2_place_detail,$(TOP_FLOW)/cts.tcl $(TOP_FLOW)/corners.tcl \
  $(FLOW_ROOT)/constraints/lfib_top.sdc $(call top_partition_libs,ss) $(call top_partition_libs,ff) \
  $(call top_partition_clocks,ss) $(call top_partition_clocks,ff),$(TOP_CTS_SETTINGS),5_1_cts.odb,\
  $(call top_stage,$(TOP_FLOW)/cts.tcl)))

$(eval $(call flow_stage,lfib_top,5_2_global_route,5_1_cts,$(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/corners.tcl,$(TOP_ROUTE_SETTINGS),\
  5_2_global_route.odb,\
  $(call top_stage,$(TOP_FLOW)/global_route.tcl)))

$(eval $(call flow_stage,lfib_top,5_3_detail_route,5_2_global_route,$(TOP_FLOW)/detail_route.tcl,$(TOP_ROUTE_SETTINGS),\
  5_3_detail_route.odb,\
  $(call top_stage,$(TOP_FLOW)/detail_route.tcl)))

# The ECO times the routed wires as extracted, in a session apart, since extraction drops the router's patches.
$(eval $(call flow_stage,lfib_top,5_4_eco,5_3_detail_route,$(TOP_FLOW)/eco.tcl $(TOP_FLOW)/corners.tcl $(FLOW_SCRIPTS)/extract.tcl \
  $(FLOW_ROOT)/constraints/lfib_top.sdc,$(TOP_ROUTE_SETTINGS) $(TOP_ECO_SETTINGS),5_4_eco.odb,\
  $(call top_stage,$(FLOW_SCRIPTS)/extract.tcl,SOURCE=5_3_detail_route) && $(call top_stage,$(TOP_FLOW)/eco.tcl)))

$(eval $(call flow_stage,lfib_top,5_5_fill,5_4_eco,$(TOP_FLOW)/fill.tcl,,5_5_fill.odb,\
  $(call top_stage,$(TOP_FLOW)/fill.tcl)))

$(eval $(call flow_stage,lfib_top,6_final,5_5_fill,$(TOP_FLOW)/final.tcl $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/layout_picture.py \
  $(call top_partition_gds),,6_final.gds,\
  $(call top_stage,$(TOP_FLOW)/final.tcl) && $(top_stream) && $(top_picture)))

# the top's own views for chip integration, a session for each corner
$(eval $(call flow_stage,lfib_top,abstract_final,6_final,$(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/load.tcl \
  $(FLOW_ROOT)/constraints/lfib_top.sdc,,abstract/lfib_top.lef,\
  $(foreach corner,SS TT FF,$(call top_stage,$(FLOW_SCRIPTS)/abstract.tcl,SOURCE=6_final CORNER=$(corner),_$(corner)) &&) true))

.PHONY: flow-lfib_top
flow-lfib_top: flow-lfib_top-5_timing flow-lfib_top-6_final flow-lfib_top-abstract_final

# floorplan and scan targets of every level, on the placed databases
.PHONY: check-targets
check-targets:
	@mkdir -p $(FLOW_BUILD)/checks
	@env FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  $(FLOW_ROOT)/scripts/check_targets.tcl > $(FLOW_BUILD)/checks/targets.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|passed' $(FLOW_BUILD)/checks/targets.log; exit $$status

# own checks across the levels, on the final layouts
# Each mode is timed flat in a session of its own, since its SDC cannot be read over another's.
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLOW_BUILD)/flat
	@failed=0; for mode in func shift; do \
	  env $(call flow_environment,lfib_top) FLOW_BUILD=$(FLOW_BUILD) MODE=$$mode \
	    sta -no_init -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/scripts/flat_timing.tcl \
	    > $(FLOW_BUILD)/flat/flat_$$mode.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL)|worst setup' $(FLOW_BUILD)/flat/flat_$$mode.log; \
	done; exit $$failed

.PHONY: clock-slew
clock-slew:
	@mkdir -p $(FLOW_BUILD)/flat
	@env $(call flow_environment,lfib_top) FLOW_BUILD=$(FLOW_BUILD) \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) $(FLOW_ROOT)/scripts/clock_slew.tcl \
	  > $(FLOW_BUILD)/flat/clock_slew.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|OVER|no SDC)|clock pins' $(FLOW_BUILD)/flat/clock_slew.log; exit $$status

.PHONY: ir-sum
ir-sum:
	@python3 $(FLOW_ROOT)/scripts/ir_sum.py --signoff $(FLOW_ROOT)/build/signoff
