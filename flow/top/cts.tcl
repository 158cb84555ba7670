source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(TOP_FLOW)/corners.tcl

read_corners 4_2_place_detail
check_crossing_drivers 6.0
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
# timing (record f01), while inputs from channel registers kept 37 ps or more. The balance is struck at both the fast
# corner, where hold binds, and the slow one, where flat timing counts port budgets from the mean over every level.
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

# Each partition's clock pin is driven by a strong buffer beside it, so that the pin sees a sharp edge.
set pin_drivers {}
foreach inst $partitions {
  set pin [[$inst findITerm clk] getBBox]
  set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y [microns [expr {[[$inst getBBox] yMin] - round(1.0 * [$block getDbUnitsPerMicron])}]]
  set driver [insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [get_pins [$inst getName]/clk] \
    -location [list $x $y] -buffer_name clock_driver_[$inst getName]]
  dict set pin_drivers [$inst getName] [list [get_full_name $driver] $x $y]
}
estimate_parasitics -placement

# Delay buffers of two kinds go ahead of each pin's driver. From FF to SS a BUFx2 of regular threshold slows 2.0
# times at these loads and a BUFx4 of super-low threshold 1.6 times, while the top's registers slow 1.7 times, so
# the counts of the two that bring a partition's registers to the top's at both corners solve two equations in
# the buffers' steps. Taking one buffer at a time, whichever kind helped more, ended 16 ps early at FF with 7 of the
# regular kind where the solution has 2, and one kind alone met FF only and left the lanes' registers 35 to 51 ps
# late at SS (run r17). The steps are the buffers' delays in ps at FF and SS, read from the kit's Liberty tables
# at 0.6 fF and seen in run r17's tree.
set delay_kinds {BUFx2_ASAP7_75t_R {11.6 23.6} BUFx4_ASAP7_75t_SL {12.9 20.7}}
# the counts of the two kinds that cancel a lag at both corners, on the nominal steps
proc delay_mix {lag_ff lag_ss} {
  lassign [dict get $::delay_kinds BUFx2_ASAP7_75t_R] regular_ff regular_ss
  lassign [dict get $::delay_kinds BUFx4_ASAP7_75t_SL] fast_ff fast_ss
  set determinant [expr {$regular_ff * $fast_ss - $regular_ss * $fast_ff}]
  return [list [expr {($lag_ff * $fast_ss - $lag_ss * $fast_ff) / $determinant}] \
    [expr {($lag_ss * $regular_ff - $lag_ff * $regular_ss) / $determinant}]]
}
set lags [lmap inst $partitions {list [partition_lag $inst FF] [partition_lag $inst SS]}]

# A partition that would need fewer than no regular buffers holds the top's register tree back by as many, ahead
# of the root of the tree that the builder made for the registers, since each of them moves the top's registers
# by one regular step at both corners.
lassign [dict get $delay_kinds BUFx2_ASAP7_75t_R] root_ff root_ss
set root_buffers 0
foreach lag $lags {
  lassign [delay_mix {*}$lag] regular fast
  set root_buffers [expr {max($root_buffers, int(ceil(-$regular - 0.5)))}]
}
set root_buffers [expr {min($root_buffers, 12)}]
set root [lindex [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets clk_regs] -filter "direction==output"]] \
  -filter "direction==input"] 0]
for {set count 1} {$count <= $root_buffers} {incr count} {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $root]] getLocation] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $root -location [list [microns $x] [microns $y]] \
    -buffer_name clock_root_delay_$count
}
estimate_parasitics -placement
puts "$root_buffers delay buffers ahead of the register tree"

set report [open reports/clock_balance.txt w]
puts $report "$root_buffers delay buffers ahead of the register tree"
foreach inst $partitions {
  set master [$inst getMaster]
  lassign [dict get $pin_drivers [$inst getName]] driver x y
  set driver_input [get_pins -of_objects [get_cells $driver] -filter "direction==input"]
  set counts {}
  set lag_ff [partition_lag $inst FF]
  set lag_ss [partition_lag $inst SS]
  lassign [delay_mix $lag_ff $lag_ss] regular fast
  lassign [dict get $delay_kinds BUFx2_ASAP7_75t_R] regular_ff regular_ss
  lassign [dict get $delay_kinds BUFx4_ASAP7_75t_SL] fast_ff fast_ss

  # Of the four roundings, the one nearest at both corners that leaves the registers no more than 5 ps earlier
  # than the top's at FF, where the partitions' outputs into channel registers bind hold. The nominal steps predict
  # a partition's arrival to about 3 ps, and a stricter bound took a whole step more than needed in run r18.
  set choice {}
  foreach regular_count [lsort -unique [list [expr {max(0, int(floor($regular)))}] [expr {max(0, int(ceil($regular)))}]]] {
    foreach fast_count [lsort -unique [list [expr {max(0, int(floor($fast)))}] [expr {max(0, int(ceil($fast)))}]]] {
      set left_ff [expr {$lag_ff - $regular_count * $regular_ff - $fast_count * $fast_ff}]
      set left_ss [expr {$lag_ss - $regular_count * $regular_ss - $fast_count * $fast_ss}]
      set score [expr {($left_ff > 5.0 ? 1000.0 : 0.0) + abs($left_ff) + abs($left_ss)}]
      if {$choice eq "" || $score < [lindex $choice 0]} {
        set choice [list $score $regular_count $fast_count]
      }
    }
  }
  lassign $choice - regular_count fast_count
  foreach best [concat [lrepeat $regular_count BUFx2_ASAP7_75t_R] [lrepeat $fast_count BUFx4_ASAP7_75t_SL]] {
    insert_buffer -buffer_cell $best -load_pins $driver_input -location [list $x $y] \
      -buffer_name clock_delay_[$inst getName]_
    dict incr counts $best
  }
  estimate_parasitics -placement
  foreach corner {SS FF} {
    puts $report [format "%-9s %s: clock pin %.1f ps, view %.1f ps, registers %.1f ps, top registers %.1f ps, %s" \
      [$inst getName] $corner [pin_clock_arrival [$inst getName]/clk $corner] [view_insertion [$master getName] $corner] \
      [expr {[pin_clock_arrival [$inst getName]/clk $corner] + [view_insertion [$master getName] $corner]}] \
      [mean_clock_arrival clk $corner] [expr {[dict size $counts] ? $counts : "no delay buffers"}]]
  }
}
close $report
puts [exec cat reports/clock_balance.txt]
join_fences
release_crossing_drivers
detailed_placement -max_displacement {60 100}
check_crossing_drivers 6.0
lock_clock_tree
estimate_parasitics -placement
report_stage cts_balanced
report_checks -path_delay min -group_path_count 400 -endpoint_path_count 1 -format end -scenes FF > reports/cts_hold.txt

# repair
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -skip_last_gasp -skip_buffer_removal
set_partition_hold_margin 32
set cells [cell_names]
repair_timing -hold -hold_margin 5 -max_buffer_percent 50
place_hold_buffers $cells
lock_clock_tree
join_fences
release_crossing_drivers
detailed_placement -max_displacement {60 100}
check_crossing_drivers 6.0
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
