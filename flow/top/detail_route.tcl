source $::env(FLOW_SCRIPTS)/load.tcl

read_db 5_2_global_route.odb
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)

# A violation report after every pass shows where the router is stuck before the iteration budget is spent.
detailed_route -output_drc reports/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas

write_db 5_3_detail_route.odb
