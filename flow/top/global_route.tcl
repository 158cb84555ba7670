source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(TOP_FLOW)/corners.tcl

read_corners 5_1_cts
check_crossing_drivers 6.0
read_built_constraints
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# layers
# Some 660 wires cross each lane in the band on M6, three quarters of its tracks there, so M6 and M7 keep their full
# capacity.
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0

# The global router takes about half the tracks of the layer above each obstruction of a macro, so the partitions'
# own M5 wiring left it 4 of the 8 or 9 M6 tracks of a gcell in the band. The partitions are routed around as
# cover cells, whose obstructions it counts as they are, and are blocks again for timing and the detailed router.
set partition_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partition_masters [[$inst getMaster] getName] [$inst getMaster]
  }
}
proc partitions_as {type} {
  dict for {name master} $::partition_masters {
    $master setType $type
  }
}

partitions_as COVER
global_route -congestion_iterations 30 -congestion_report_file reports/congestion.rpt -verbose
partitions_as BLOCK

# repair on the routes
estimate_parasitics -global_routing
report_stage global_route_before_repair
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -skip_last_gasp -skip_buffer_removal
# Hold is repaired 10 ps past zero, since the first routed top lost up to 12 ps of hold between these estimates
# and extraction.
set_partition_hold_margin 32
set cells [cell_names]
repair_timing -hold -hold_margin 10 -max_buffer_percent 50
place_hold_buffers $cells
global_route -start_incremental
lock_clock_tree
join_fences
release_crossing_drivers
detailed_placement -max_displacement {60 100}
check_crossing_drivers 6.0
partitions_as COVER
global_route -end_incremental -allow_congestion -congestion_report_file reports/congestion_repair.rpt
partitions_as BLOCK

estimate_parasitics -global_routing
report_stage global_route_hold

# Legalizing the hold buffers moved some of them far from their paths, and one header input lost 166 ps of setup
# there (run r15), so setup is repaired once more on the new routes, with hold kept, and its cells legalized in turn.
partitions_as COVER
global_route -start_incremental
partitions_as BLOCK
repair_timing -setup -skip_last_gasp -skip_buffer_removal
release_crossing_drivers
detailed_placement -max_displacement {20 20}
check_crossing_drivers 6.0
partitions_as COVER
global_route -end_incremental -allow_congestion -congestion_report_file reports/congestion_setup.rpt
partitions_as BLOCK

estimate_parasitics -global_routing
report_stage global_route
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -scenes FF > reports/global_route_hold.txt
report_design_area

write_db 5_2_global_route.odb
