name,figure,value
lfib_lane,bench_cycles,9870
lfib_lane,bench_lookup_latency_cycles,12
lfib_lane,bench_lookups_per_cycle,4
lfib_lane,bench_lookups_per_cycle_updating,3.9683
lfib_lane,cell_area_um2,2270.79
lfib_lane,core_area_um2,11809.8
lfib_lane,die_area_um2,12859.8
lfib_lane,excepted_endpoints,0
lfib_lane,exceptions,2
lfib_lane,hold_slack_ns,0.00167
lfib_lane,period_ns,1
lfib_lane,power_mw,37.3064
lfib_lane,setup_slack_ns,0.050475
lfib_lane,synth_cells,10812
lfib_lane,timed_endpoints,11053
lfib_lane,wire_length_um,129092
lfib_lane-eco1,bench_cycles,9870
lfib_lane-eco1,bench_lookup_latency_cycles,12
lfib_lane-eco1,bench_lookups_per_cycle,4
lfib_lane-eco1,bench_lookups_per_cycle_updating,3.9683
lfib_lane-eco1,cell_area_um2,2271.17
lfib_lane-eco1,core_area_um2,11809.8
lfib_lane-eco1,die_area_um2,12859.8
lfib_lane-eco1,excepted_endpoints,0
lfib_lane-eco1,exceptions,2
lfib_lane-eco1,hold_slack_ns,0.003028
lfib_lane-eco1,period_ns,1
lfib_lane-eco1,power_mw,58.4859
lfib_lane-eco1,setup_slack_ns,0.020075
lfib_lane-eco1,synth_cells,10829
lfib_lane-eco1,timed_endpoints,11543
lfib_lane-eco1,wire_length_um,129957
lfib_top,bench_cycles,9870
lfib_top,bench_lookup_latency_cycles,12
lfib_top,bench_lookups_per_cycle,4
lfib_top,bench_lookups_per_cycle_updating,3.9683
lfib_top,cell_area_um2,1284.54
lfib_top,core_area_um2,75184
lfib_top,die_area_um2,75506.6
lfib_top,excepted_endpoints,4
lfib_top,exceptions,6
lfib_top,hold_slack_ns,0.008359
lfib_top,max_delays_ns,1
lfib_top,period_ns,1
lfib_top,power_mw,195.993
lfib_top,setup_slack_ns,0.126776
lfib_top,synth_cells,2951
lfib_top,timed_endpoints,11236
lfib_top,wire_length_um,325649
lfib_top-eco1,bench_cycles,9870
lfib_top-eco1,bench_lookup_latency_cycles,12
lfib_top-eco1,bench_lookups_per_cycle,4
lfib_top-eco1,bench_lookups_per_cycle_updating,3.9683
lfib_top-eco1,cell_area_um2,1365.5
lfib_top-eco1,core_area_um2,75184
lfib_top-eco1,die_area_um2,75506.6
lfib_top-eco1,excepted_endpoints,4
lfib_top-eco1,exceptions,6
lfib_top-eco1,hold_slack_ns,0.011864
lfib_top-eco1,max_delays_ns,1
lfib_top-eco1,period_ns,1
lfib_top-eco1,power_mw,305.425
lfib_top-eco1,setup_slack_ns,0.137426
lfib_top-eco1,synth_cells,2951
lfib_top-eco1,timed_endpoints,11236
lfib_top-eco1,wire_length_um,328775
lfib_update,bench_cycles,9870
lfib_update,bench_lookup_latency_cycles,12
lfib_update,bench_lookups_per_cycle,4
lfib_update,bench_lookups_per_cycle_updating,3.9683
lfib_update,cell_area_um2,884.933
lfib_update,core_area_um2,9987.3
lfib_update,die_area_um2,10990.6
lfib_update,excepted_endpoints,340
lfib_update,exceptions,10
lfib_update,hold_slack_ns,0.003251
lfib_update,max_delays_ns,1
lfib_update,period_ns,1
lfib_update,power_mw,32.406
lfib_update,setup_slack_ns,0.14813
lfib_update,synth_cells,5831
lfib_update,timed_endpoints,4281
lfib_update,wire_length_um,62354.9
