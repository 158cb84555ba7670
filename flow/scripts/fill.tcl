source $::env(FLOW_SCRIPTS)/load.tcl

read_stage 5_3_route_repair SS

# Decap cells carry M1 inside, which can come too close to the routed wires, so the rows are filled with plain
# filler only.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_design_area

write_db 5_4_fill.odb
