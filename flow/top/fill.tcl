source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(TOP_FLOW)/corners.tcl

read_corners 5_3_detail_route
read_built_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# timing on the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef 5_3_detail_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner 5_3_detail_route.spef
}
report_stage detail_route

# hold on the routed wires
# Where extraction shows a hold miss, hold buffers join the channel fences among the routed cells, which move by
# at most 20 um, and the detailed router routes the changed nets again around every other wire.
if {[sta::worst_slack -min] < 0} {
  global_route -start_incremental
  repair_timing -hold -hold_margin 5 -max_buffer_percent 10
  lock_clock_tree
  join_fences
  detailed_placement -max_displacement {20 20}
  global_route -end_incremental
  report_stage route_repair
  detailed_route -output_drc reports/route_eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1
  check_antennas
}

# Decap cells placed after routing can break spacing to the wires, so the rows get plain fillers, of every
# threshold voltage flavor, since the cells beside a gap set the flavor that fits it.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db 5_4_fill.odb
