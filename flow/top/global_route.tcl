source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(TOP_FLOW)/corners.tcl

read_corners 5_1_cts
read_built_constraints
set_dont_use $::env(DONT_USE_CELLS)

# layers
# Some 660 wires cross each lane in the band on M6, three quarters of its tracks there, so M6 and M7 keep their full
# capacity. The global router still counts only half of the band's M6 tracks over a partition (4 to a 0.57 um gcell,
# against 8 in a channel) and reports overflow there, so it is let through after a few rounds and the detailed
# router, on the real tracks, decides.
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0

global_route -congestion_iterations 10 -allow_congestion -congestion_report_file reports/congestion.rpt -verbose

# repair on the routes
estimate_parasitics -global_routing
report_stage global_route_before_repair
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 5 -max_buffer_percent 50
global_route -start_incremental
lock_clock_tree
join_fences
detailed_placement -max_displacement {60 100}
global_route -end_incremental -allow_congestion -congestion_report_file reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_stage global_route
report_design_area

write_db 5_2_global_route.odb
