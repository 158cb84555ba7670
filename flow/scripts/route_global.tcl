source $::env(FLOW_SCRIPTS)/corners.tcl

read_corners 4_3_cts
read_built_constraints
set_dont_use $::env(DONT_USE_CELLS)

# layers
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)

# An overflow stops the stage here, with the congestion map in the report.
global_route -congestion_report_file reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage route_global_before_repair

# electrical repair
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file reports/congestion_repair_design.rpt

# setup and hold repair
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file reports/congestion_repair_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_stage route_global

write_db 5_1_route_global.odb
