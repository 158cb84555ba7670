source $::env(FLOW_SCRIPTS)/load.tcl

read_db 5_3_detail_route.odb

# Decap cells placed after routing can break spacing to the wires, so the rows get plain fillers, of every
# threshold voltage flavor, since the cells beside a gap set the flavor that fits it.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db 5_4_fill.odb
