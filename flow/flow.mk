FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(FLOW_ROOT)/build/flow
FLOW_SCRIPTS := $(FLOW_ROOT)/flow/scripts
FLOW_THREADS ?= 4
FLOW_LEVELS := lfib_lane lfib_update
FLOW_CORNERS := SS TT FF

# kit views
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
SRAM_NAMES := fakeram7_256x32 fakeram_256x64 fakeram7_256x34
TECH_LEF_FILE := $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEF_FILES := $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF_FILES := $(foreach name,$(SRAM_NAMES),$(KIT)/lef/$(name).lef)
corner_lib_files = $(foreach vt,LVT RVT SLVT, \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach name,$(SRAM_NAMES),$(KIT_LIB)/$(name).lib)

# synthesis and repair
# DFFHQx4 has no scan twin, and the platform sets the list unconditionally, so it goes on the command line.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
CORE_MARGIN := 2.16
START_UTILIZATION := 0.54
BAND_HEIGHT := 60
MACRO_HALO := 2.16

# power grid
# M5 pairs every 2.688 um and M6 pairs every 10.752 um keep the drop across a 256x32 bank, the densest load at
# 10 uA/um2, near 1.5 mV of the 1.0% share (7 mV).
STRAP_PITCH_M5 := 2.688
STRAP_PITCH_M6 := 10.752

# placement
PLACE_DENSITY := 0.60

# scan chains by clock
SCAN_CHAINS_lfib_lane := clk clk
SCAN_CHAINS_lfib_update := clk clk hclk

# clock tree and repair
# Hold is repaired past zero, since flat timing at the top reads a partition's hold 4 to 6 ps worse. The update's
# SRAM write data lost 7 ps of hold between global routing and extraction, so it is repaired further.
CLOCK_BUFFER := BUFx12_ASAP7_75t_L
HOLD_MARGIN_lfib_lane := 10
HOLD_MARGIN_lfib_update := 15

# routing
SIGNAL_LAYERS := M2-M6
CLOCK_LAYERS := M4-M6
LAYER_ADJUSTMENT := 0.25

# repair on the routed wires
# Setup is repaired 20 ps past zero there, since sign-off extracts the wires afresh.
SETUP_MARGIN := 20

# fill and stream
FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
GDS_FILES := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

FLOORPLAN_SETTINGS = CORE_MARGIN=$(CORE_MARGIN) START_UTILIZATION=$(START_UTILIZATION) \
  BAND_HEIGHT=$(BAND_HEIGHT) MACRO_HALO=$(MACRO_HALO)
GRID_SETTINGS = STRAP_PITCH_M5=$(STRAP_PITCH_M5) STRAP_PITCH_M6=$(STRAP_PITCH_M6)
PLACE_SETTINGS = PLACE_DENSITY=$(PLACE_DENSITY)
CTS_SETTINGS = CLOCK_BUFFER=$(CLOCK_BUFFER) HOLD_MARGIN=$(HOLD_MARGIN_$(1))
ROUTE_SETTINGS = SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) LAYER_ADJUSTMENT=$(LAYER_ADJUSTMENT)
REPAIR_SETTINGS = SETUP_MARGIN=$(SETUP_MARGIN)
FILL_SETTINGS = FILL_CELLS="$(FILL_CELLS)"

flow_environment = LEVEL=$(1) FLOW_ROOT=$(FLOW_ROOT) FLOW_SCRIPTS=$(FLOW_SCRIPTS) KIT=$(KIT) \
  TECH_LEF_FILE="$(TECH_LEF_FILE)" CELL_LEF_FILES="$(CELL_LEF_FILES)" SRAM_LEF_FILES="$(SRAM_LEF_FILES)" \
  LIB_FILES_SS="$(call corner_lib_files,SS)" LIB_FILES_TT="$(call corner_lib_files,TT)" \
  LIB_FILES_FF="$(call corner_lib_files,FF)" \
  SDC_FUNC=$(FLOW_ROOT)/constraints/$(1).sdc SDC_SHIFT=$(FLOW_ROOT)/constraints/$(1)_shift.sdc \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)" SCAN_CHAINS="$(SCAN_CHAINS_$(1))" $(FLOORPLAN_SETTINGS) $(GRID_SETTINGS) $(PLACE_SETTINGS) \
  $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(REPAIR_SETTINGS) $(FILL_SETTINGS)

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1)/orfs NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)"

# $(1) level, $(2) script, $(3) extra environment, $(4) log suffix
openroad_stage = env $(call flow_environment,$(1)) $(3) openroad -exit -no_init -threads $(FLOW_THREADS) \
  $(FLOW_SCRIPTS)/$(2).tcl > logs/$(2)$(4).log 2>&1 || { tail -40 logs/$(2)$(4).log; exit 1; }

# A stage reruns only when its key changes: the checksum of the key before it, its scripts and files, and its settings.
# $(1) level, $(2) stage, $(3) stage before, $(4) files, $(5) settings, $(6) output, $(7) commands
define flow_stage
.PHONY: flow-$(1)-$(2)
flow-$(1)-$(2): $(if $(3),flow-$(1)-$(3))
	@mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	@cd $(FLOW_BUILD)/$(1) && \
	key=$$$$( { cat $(if $(3),$(3).key) $(4); echo '$(5)'; } | sha256sum | cut -c1-64 ) && \
	if [ -f $(6) ] && [ "$$$$key" = "$$$$(cat $(2).key 2>/dev/null)" ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f $(2).key && echo "$(1) $(2): running" && start=$$$$(date +%s) && \
	  { $(7); } && echo $$$$key > $(2).key && echo "$(1) $(2): done in $$$$(( $$$$(date +%s) - start )) s"; \
	fi
endef

synth_files = $(shell $(call orfs,$(1)) -s print-VERILOG_FILES | sed 's/^VERILOG_FILES://') \
  $(FLOW_ROOT)/flow/$(1)/config.mk $(FLOW_ROOT)/constraints/$(1).sdc

define flow_level
$(call flow_stage,$(1),1_synth,,$$(call synth_files,$(1)),$(SYNTH_DONT_USE),1_synth.v,\
  $(call orfs,$(1)) clean_synth > logs/1_synth.log 2>&1 && \
  $(call orfs,$(1)) synth >> logs/1_synth.log 2>&1 || { tail -40 logs/1_synth.log; exit 1; }; \
  cp orfs/results/asap7/$(1)/base/1_2_yosys.v 1_synth.v && \
  cp orfs/reports/asap7/$(1)/base/synth_stat.txt reports/synth_stat.txt)

$(call flow_stage,$(1),2_floorplan,1_synth,$(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/load.tcl,$(FLOORPLAN_SETTINGS) $(GRID_SETTINGS),2_floorplan.odb,\
  $(call openroad_stage,$(1),floorplan))

$(call flow_stage,$(1),3_pdn,2_floorplan,$(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/load.tcl,$(GRID_SETTINGS),3_pdn.odb,\
  $(call openroad_stage,$(1),pdn))

$(call flow_stage,$(1),4_1_place_global,3_pdn,$(FLOW_SCRIPTS)/place_global.tcl $(FLOW_SCRIPTS)/load.tcl \
  $(FLOW_ROOT)/constraints/$(1).sdc $(wildcard $(FLOW_ROOT)/flow/scan/*.tcl),$(PLACE_SETTINGS) $(SCAN_CHAINS_$(1)),4_1_place_global.odb,\
  $(call openroad_stage,$(1),place_global))

$(call flow_stage,$(1),4_2_place_detail,4_1_place_global,$(FLOW_SCRIPTS)/place_detail.tcl $(FLOW_SCRIPTS)/load.tcl \
  $(FLOW_ROOT)/constraints/$(1).sdc,,4_2_place_detail.odb,\
  $(call openroad_stage,$(1),place_detail))

$(call flow_stage,$(1),5_timing,4_2_place_detail,$(FLOW_SCRIPTS)/timing.tcl $(FLOW_SCRIPTS)/load.tcl \
  $(FLOW_ROOT)/constraints/$(1).sdc $(FLOW_ROOT)/constraints/$(1)_shift.sdc,,reports/timing_func.txt,\
  $(call openroad_stage,$(1),timing,MODE=func,_func) && $(call openroad_stage,$(1),timing,MODE=shift,_shift))

$(call flow_stage,$(1),abstract_floorplan,3_pdn,$(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/load.tcl \
  $(FLOW_ROOT)/constraints/$(1).sdc,,abstract/$(1).lef,\
  $(foreach corner,$(FLOW_CORNERS),$(call openroad_stage,$(1),abstract,SOURCE=3_pdn CORNER=$(corner),_$(corner)) &&) true)

$(call flow_stage,$(1),abstract_placed,4_2_place_detail,$(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/load.tcl \
  $(FLOW_ROOT)/constraints/$(1).sdc,,abstract/$(1).lef,\
  $(foreach corner,$(FLOW_CORNERS),$(call openroad_stage,$(1),abstract,SOURCE=4_2_place_detail CORNER=$(corner),_$(corner)) &&) true)

$(call flow_stage,$(1),4_3_cts,4_2_place_detail,$(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/load.tcl \
  $(FLOW_ROOT)/constraints/$(1).sdc,$(CTS_SETTINGS),4_3_cts.odb,\
  $(call openroad_stage,$(1),cts))

$(call flow_stage,$(1),5_1_route_global,4_3_cts,$(FLOW_SCRIPTS)/route_global.tcl $(FLOW_SCRIPTS)/corners.tcl \
  $(FLOW_SCRIPTS)/load.tcl $(FLOW_ROOT)/constraints/$(1).sdc,$(ROUTE_SETTINGS) $(CTS_SETTINGS),5_1_route_global.odb,\
  $(call openroad_stage,$(1),route_global))

$(call flow_stage,$(1),5_2_route_detail,5_1_route_global,$(FLOW_SCRIPTS)/route_detail.tcl $(FLOW_SCRIPTS)/corners.tcl \
  $(FLOW_SCRIPTS)/load.tcl,$(ROUTE_SETTINGS),5_2_route_detail.odb,\
  $(call openroad_stage,$(1),route_detail))

$(call flow_stage,$(1),5_3_route_repair,5_2_route_detail,$(FLOW_SCRIPTS)/route_fix.tcl $(FLOW_SCRIPTS)/route_repair.tcl $(FLOW_SCRIPTS)/vt_swap.tcl \
  $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_ROOT)/constraints/$(1).sdc,\
  $(ROUTE_SETTINGS) $(CTS_SETTINGS) $(REPAIR_SETTINGS),5_3_route_repair.odb,\
  $(call openroad_stage,$(1),route_fix) && \
  $(call openroad_stage,$(1),extract,SOURCE=5_2_route_fixed) && $(call openroad_stage,$(1),route_repair) && \
  $(call openroad_stage,$(1),vt_swap))

$(call flow_stage,$(1),5_4_fill,5_3_route_repair,$(FLOW_SCRIPTS)/fill.tcl $(FLOW_SCRIPTS)/load.tcl,$(FILL_SETTINGS),5_4_fill.odb,\
  $(call openroad_stage,$(1),fill))

$(call flow_stage,$(1),6_final,5_4_fill,$(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/load.tcl \
  $(FLOW_ROOT)/constraints/$(1).sdc,,6_final.odb,\
  $(call openroad_stage,$(1),final))

$(call flow_stage,$(1),6_gds,6_final,,$(GDS_FILES),6_final.gds,\
  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt --output klayout.lyt \
    --lef-files $(TECH_LEF_FILE) $(CELL_LEF_FILES) $(SRAM_LEF_FILES) --reference-dir . && \
  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=6_final.def -rd in_files="$(GDS_FILES)" \
    -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt -rd out_file=6_final.gds \
    -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -40 logs/gds.log; exit 1; })

$(call flow_stage,$(1),6_timing,6_final,$(FLOW_SCRIPTS)/timing_final.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/load.tcl \
  $(FLOW_ROOT)/constraints/$(1).sdc $(FLOW_ROOT)/constraints/$(1)_shift.sdc,,reports/timing_final_func.txt,\
  $(call openroad_stage,$(1),timing_final,MODE=func,_func) && $(call openroad_stage,$(1),timing_final,MODE=shift,_shift))

$(call flow_stage,$(1),abstract_final,6_final,$(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/load.tcl \
  $(FLOW_ROOT)/constraints/$(1).sdc,,abstract/$(1).lef,\
  $(foreach corner,$(FLOW_CORNERS),$(call openroad_stage,$(1),abstract,SOURCE=6_final CORNER=$(corner),_$(corner)) &&) true)

$(call flow_stage,$(1),layout_image,6_gds,$(FLOW_SCRIPTS)/layout_image.py,,reports/layout.png,\
  klayout -zz -rd gds=6_final.gds -rd layer_properties=$(KIT)/KLayout/asap7.lyp -rd image=reports/layout.png \
    -r $(FLOW_SCRIPTS)/layout_image.py > logs/layout_image.log 2>&1 || { tail -40 logs/layout_image.log; exit 1; })

# The placed views serve the top until the partition is routed, and the routed views replace them.
.PHONY: flow-$(1)
flow-$(1): flow-$(1)-5_timing flow-$(1)-6_timing flow-$(1)-abstract_final flow-$(1)-layout_image
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# make -j2 flow runs both levels side by side, 4 threads each
.PHONY: flow
flow: $(addprefix flow-,$(FLOW_LEVELS))

# the lane from synthesis through global placement, on 8 threads
.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk FLOW_THREADS=8 flow-lfib_lane-4_1_place_global
