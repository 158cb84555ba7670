source $::env(FLOW_SCRIPTS)/corners.tcl

set mode $::env(MODE)
read_corners 6_final
foreach corner {slow fast} {
  read_spef -corner $corner 6_final.spef
}
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_constraints $::env(SDC_FUNC)
} else {
  read_constraints $::env(SDC_SHIFT)
}

set report reports/timing_final_$mode.txt
check_setup -verbose > $report
set channel [open $report a]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $channel [format "%s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
close $channel
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 2 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -digits 1 >> $report
puts [exec head -40 $report]
