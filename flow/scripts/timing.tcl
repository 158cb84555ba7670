source $::env(FLOW_SCRIPTS)/load.tcl

set mode $::env(MODE)
read_stage 4_2_place_detail SS
if {$mode eq "func"} {
  read_constraints $::env(SDC_FUNC)
} else {
  read_constraints $::env(SDC_SHIFT)
}
estimate_parasitics -placement

set report reports/timing_$mode.txt
check_setup -verbose > $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
