source $::env(FLOW_SCRIPTS)/load.tcl

read_stage 4_1_place_global SS
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# electrical and setup repair
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db 4_2_place_detail.odb
