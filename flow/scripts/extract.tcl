source $::env(FLOW_SCRIPTS)/load.tcl

read_stage $::env(SOURCE) SS

# Extraction drops the router's patches from the session, so it runs apart from any stage that writes a database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $::env(SOURCE).spef
