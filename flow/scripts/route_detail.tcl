source $::env(FLOW_SCRIPTS)/corners.tcl

read_corners 5_1_route_global
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

detailed_route -output_drc reports/route_drc.rpt -verbose 1
check_antennas -report_file reports/antennas.txt

# The router's patches are dropped by extraction, so the database is written first.
write_db 5_2_route_detail.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
read_built_constraints
report_stage route_detail
