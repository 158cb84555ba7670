source $::env(FLOW_SCRIPTS)/load.tcl

read_db 5_4_eco.odb

# The blockages over the partitions only steered the top's own routers, so the final database keeps none. The
# wires are then judged against the partitions' own shapes, in their views and in the merged GDS.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# Decap cells placed after routing can break spacing to the wires, so the rows get plain fillers, of every
# threshold voltage flavor, since the cells beside a gap set the flavor that fits it.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db 5_5_fill.odb
