source $::env(FLOW_SCRIPTS)/load.tcl

read_stage 4_1_place_global SS
read_constraints $::env(SDC_FUNC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# Repeaters placed over a partition move to the nearest channel, up to half a partition away.
detailed_placement -max_displacement {60 100}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db 4_2_place_detail.odb
