source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(TOP_FLOW)/corners.tcl

read_corners 4_2_place_detail
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# clock tree
# Clock wires are estimated on M5, where the tree runs, in place of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
join_fences
detailed_placement -max_displacement {60 100}
lock_clock_tree

# timing with the tree
read_built_constraints
estimate_parasitics -placement
report_stage cts_before_repair

# leaves of the register tree
# The builder leaves the top's registers spread over some 100 ps at the fast corner, since the channels lie far apart
# and its branch points fall on the partitions. Each leaf whose registers are clocked early gets delay buffers ahead
# of it, toward the latest leaf.
proc leaf_arrivals {} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    dict lappend leaves [get_full_name $driver] [pin_clock_arrival [get_full_name $pin] FF]
  }
  return [dict map {driver times} $leaves {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}
set delay_buffers 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set leaves [leaf_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $leaves]]
  set inserted 0
  dict for {driver arrival} $leaves {
    set count [expr {int(($latest - $arrival) / 12.0)}]
    set cell [get_cells -of_objects [get_pins $driver]]
    set inst [sta::sta_to_db_inst $cell]
    set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      incr delay_buffers
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $input -location [list [microns $x] [microns $y]] \
        -buffer_name clock_leaf_delay_$delay_buffers
      incr inserted
    }
  }
  puts [format "leaf pass %d: %d leaves from %.1f to %.1f ps, %d delay buffers" $pass [dict size $leaves] \
    [tcl::mathfunc::min {*}[dict values $leaves]] $latest $inserted]
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}

# partition clock pins against the top's registers
# A partition's registers sit at its clock pin's arrival plus their mean latency, which the partition's flow writes
# beside its view. Delay buffers ahead of the pin bring that to the mean of the top's registers, less CLOCK_LEAD.
# The lead is 0, because the partitions' outputs into channel registers were the ports that missed hold in flat
# timing (record f01), while inputs from channel registers kept 37 ps or more. The balance is struck at the fast
# corner, where hold binds: the top's tree has more wire than a partition's, so it slows less from the fast to the
# slow corner.
set lead $::env(CLOCK_LEAD)
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
proc partition_lag {inst corner} {
  set registers [expr {[pin_clock_arrival [$inst getName]/clk $corner] + [view_insertion [[$inst getMaster] getName] $corner]}]
  return [expr {[mean_clock_arrival clk $corner] - $::lead - $registers}]
}

# A partition whose registers come later than that holds the whole register tree back, by delay buffers ahead of
# the root of the tree that the builder made for the registers.
set root [lindex [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets clk_regs] -filter "direction==output"]] \
  -filter "direction==input"] 0]
set root_buffers 0
while {$root_buffers < 24} {
  set lag [tcl::mathfunc::min {*}[lmap inst $partitions {partition_lag $inst FF}]]
  if {$lag > -5.0} {
    break
  }
  incr root_buffers
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $root]] getLocation] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $root -location [list [microns $x] [microns $y]] \
    -buffer_name clock_root_delay_$root_buffers
  estimate_parasitics -placement
}
puts "$root_buffers delay buffers ahead of the register tree"

set report [open reports/clock_balance.txt w]
puts $report "$root_buffers delay buffers ahead of the register tree"
foreach inst $partitions {
  set master [$inst getMaster]
  set pin [[$inst findITerm clk] getBBox]
  set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y [microns [expr {[[$inst getBBox] yMin] - round(1.0 * [$block getDbUnitsPerMicron])}]]
  set count 0
  while {[partition_lag $inst FF] > 5.0 && $count < 24} {
    incr count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$inst getName]/clk] -location [list $x $y] \
      -buffer_name clock_delay_[$inst getName]_$count
    estimate_parasitics -placement
  }
  foreach corner {SS FF} {
    puts $report [format "%-9s %s: clock pin %.1f ps, view %.1f ps, registers %.1f ps, top registers %.1f ps, %d delay buffers" \
      [$inst getName] $corner [pin_clock_arrival [$inst getName]/clk $corner] [view_insertion [$master getName] $corner] \
      [expr {[pin_clock_arrival [$inst getName]/clk $corner] + [view_insertion [$master getName] $corner]}] \
      [mean_clock_arrival clk $corner] $count]
  }
}
close $report
puts [exec cat reports/clock_balance.txt]
join_fences
detailed_placement -max_displacement {60 100}
lock_clock_tree
estimate_parasitics -placement
report_stage cts_balanced
report_checks -path_delay min -group_path_count 400 -endpoint_path_count 1 -format end -scenes FF > reports/cts_hold.txt

# repair
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 5 -max_buffer_percent 50
lock_clock_tree
join_fences
detailed_placement -max_displacement {60 100}
check_placement -verbose

estimate_parasitics -placement
report_stage cts
set leaves [dict values [leaf_arrivals]]
set line [format "FF: %d leaves of the top's registers from %.1f to %.1f ps, mean of the registers %.1f ps" [llength $leaves] \
  [tcl::mathfunc::min {*}$leaves] [tcl::mathfunc::max {*}$leaves] [mean_clock_arrival clk FF]]
set report [open reports/clock_balance.txt a]
puts $report $line
close $report
puts $line
report_clock_skew -setup
report_clock_skew -hold
report_design_area

write_db 5_1_cts.odb
