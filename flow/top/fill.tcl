source $::env(FLOW_SCRIPTS)/load.tcl

read_db 5_3_detail_route.odb

# The blockages over the partitions only steered the top's own routers. The partitions' views carry their real
# shapes, and the merged GDS is checked as drawn, so the final database keeps no blockage. Where a top wire was
# routed into a blockage's edge beside a pin column, no partition shape lies there.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# Decap cells placed after routing can break spacing to the wires, so the rows get plain fillers, of every
# threshold voltage flavor, since the cells beside a gap set the flavor that fits it.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db 5_4_fill.odb
