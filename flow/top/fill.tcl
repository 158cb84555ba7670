source $::env(FLOW_SCRIPTS)/load.tcl

read_db 5_3_detail_route.odb

# Plain fillers only, since decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_db 5_4_fill.odb
