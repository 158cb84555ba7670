source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(TOP_FLOW)/corners.tcl

read_corners 4_2_place_detail
check_crossing_drivers 6.0
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated on M5, where the tree runs, in place of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# clock distribution
# The trunk is built here as a structure, balanced by construction (specification, section Clock distribution).
# The four lanes' clock pins and the four channels lie at a pitch of one lane and one channel, so each set gets a
# two-level binary tree along the south margin whose branches have equal wire lengths: the lanes' tree from under
# the clock port and channel 2, the channels' from under lane 1's pin, with a tap at the foot of each channel. No
# trunk wire runs more than about 45 um between buffers. The update partition takes a chain of its own. Only the
# taps' own trees, up the channels to their registers, come from the tree builder.
set trunk_buffer BUFx12_ASAP7_75t_L
set pin_driver BUFx12_ASAP7_75t_SL
# Each level of the trunk takes a row of its own in the margin, so that no two of its buffers meet there.
set row_root 0.27
set row_channels 0.81
set row_lanes 1.35
set row_update 1.89
set row_feet 2.43

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set update [lindex $partitions 0]
set lanes [lrange $partitions 1 end]
if {[[$update getMaster] getName] ne "lfib_update" || [llength $lanes] != 4} {
  error "expected the update partition at the west end and four lanes east of it"
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc add_buffer {cell name loads x y} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] -buffer_name $name]
  return [get_full_name $buffer]
}

# channels between the partitions, from west to east, with the registers that stand in them
lassign [band] band_bottom band_top
set channel_x {}
for {set index 0} {$index < 4} {incr index} {
  set west [microns [[[lindex $partitions $index] getBBox] xMax]]
  set east [microns [[[lindex $partitions [expr {$index + 1}]] getBBox] xMin]]
  lappend channel_x [expr {($west + $east) / 2}]
}
set channel_sinks [lrepeat 4 {}]
set margin_sinks {}
set clock_net [[$block findBTerm clk] getNet]
foreach pin [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction==input"] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set nearest 0
  for {set index 1} {$index < 4} {incr index} {
    if {abs($x - [lindex $channel_x $index]) < abs($x - [lindex $channel_x $nearest])} {
      set nearest $index
    }
  }
  if {abs($x - [lindex $channel_x $nearest]) > 20.0} {
    lappend margin_sinks $pin
    continue
  }
  lset channel_sinks $nearest [concat [lindex $channel_sinks $nearest] [list $pin]]
}

# channel taps and their tree
# Each tap stands in its channel just below the registers' fence, since the fence is full on the band: a tap put at
# a channel's middle was legalized 42 um away from it. A buffer at the channel's foot in the margin drives it.
set taps {}
set feet {}
set tap_y [expr {$band_bottom - 14.0}]
for {set index 0} {$index < 4} {incr index} {
  set sinks [lindex $channel_sinks $index]
  if {![llength $sinks]} {
    error "channel $index has no clock sinks"
  }
  set tap [add_buffer $trunk_buffer clock_tap_$index $sinks [lindex $channel_x $index] $tap_y]
  lappend taps $tap
  lappend feet [add_buffer $trunk_buffer clock_foot_$index [get_pins $tap/A] [lindex $channel_x $index] $row_feet]
  puts [format "channel %d at x %.2f: %d clock pins on its tap" $index [lindex $channel_x $index] [llength $sinks]]
}
# The reset synchronizer stands in the west margin, beside the update partition's reset pin, and takes a tap of its
# own there, fed from the update partition's chain along the margin. Within channel 0's tree it pulled the tree's
# root 35 um west over the update partition, and fed from the channels' west branch it slowed channel 0's edge.
set margin_x 0
set margin_y 0
foreach pin $margin_sinks {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set margin_x [expr {$margin_x + [microns [$box xMin]] / [llength $margin_sinks]}]
  set margin_y [expr {$margin_y + [microns [$box yMin]] / [llength $margin_sinks]}]
}
if {[llength $margin_sinks]} {
  set margin_tap [add_buffer $trunk_buffer clock_tap_margin $margin_sinks $margin_x [expr {$margin_y - 3.0}]]
  set margin_foot [add_buffer $trunk_buffer clock_foot_margin [get_pins $margin_tap/A] $margin_x $row_feet]
  puts [format "west margin at x %.2f: %d clock pins on its tap" $margin_x [llength $margin_sinks]]
}
set channel_west [add_buffer $trunk_buffer clock_channels_west [get_pins [list [lindex $feet 0]/A [lindex $feet 1]/A]] \
  [expr {([lindex $channel_x 0] + [lindex $channel_x 1]) / 2}] $row_channels]
set channel_east [add_buffer $trunk_buffer clock_channels_east [get_pins [list [lindex $feet 2]/A [lindex $feet 3]/A]] \
  [expr {([lindex $channel_x 2] + [lindex $channel_x 3]) / 2}] $row_channels]
set channel_root_x [expr {([lindex $channel_x 0] + [lindex $channel_x 3]) / 2}]
set channel_west [add_buffer $trunk_buffer clock_channels_west_wire [get_pins $channel_west/A] \
  [expr {($channel_root_x + [lindex $channel_x 0] / 2 + [lindex $channel_x 1] / 2) / 2}] $row_channels]
set channel_east [add_buffer $trunk_buffer clock_channels_east_wire [get_pins $channel_east/A] \
  [expr {($channel_root_x + [lindex $channel_x 2] / 2 + [lindex $channel_x 3] / 2) / 2}] $row_channels]
set channel_root [add_buffer $trunk_buffer clock_channels [get_pins [list $channel_west/A $channel_east/A]] \
  $channel_root_x $row_channels]

# lane pins and their tree
# Each pin driver stands beside its pin, so that the pin sees a sharp edge.
set lane_drivers {}
set lane_x {}
foreach lane $lanes {
  lassign [pin_center [$lane findITerm clk]] x y
  set y [expr {[microns [[$lane getBBox] yMin]] - 1.0}]
  lappend lane_drivers [add_buffer $pin_driver clock_driver_[$lane getName] [get_pins [$lane getName]/clk] $x $y]
  lappend lane_x $x
}
set lane_west [add_buffer $trunk_buffer clock_lanes_west [get_pins [list [lindex $lane_drivers 0]/A [lindex $lane_drivers 1]/A]] \
  [expr {([lindex $lane_x 0] + [lindex $lane_x 1]) / 2}] $row_lanes]
set lane_east [add_buffer $trunk_buffer clock_lanes_east [get_pins [list [lindex $lane_drivers 2]/A [lindex $lane_drivers 3]/A]] \
  [expr {([lindex $lane_x 2] + [lindex $lane_x 3]) / 2}] $row_lanes]
set lane_root_x [expr {([lindex $lane_x 0] + [lindex $lane_x 3]) / 2}]
set lane_west [add_buffer $trunk_buffer clock_lanes_west_wire [get_pins $lane_west/A] \
  [expr {($lane_root_x + [lindex $lane_x 0] / 2 + [lindex $lane_x 1] / 2) / 2}] $row_lanes]
set lane_east [add_buffer $trunk_buffer clock_lanes_east_wire [get_pins $lane_east/A] \
  [expr {($lane_root_x + [lindex $lane_x 2] / 2 + [lindex $lane_x 3] / 2) / 2}] $row_lanes]
set lane_root [add_buffer $trunk_buffer clock_lanes [get_pins [list $lane_west/A $lane_east/A]] $lane_root_x $row_lanes]

# update pin and the root
lassign [pin_center [$update findITerm clk]] update_x update_y
set update_driver [add_buffer $pin_driver clock_driver_[$update getName] [get_pins [$update getName]/clk] $update_x \
  [expr {[microns [[$update getBBox] yMin]] - 1.0}]]
foreach bpin [[$block findBTerm clk] getBPins] {
  set box [$bpin getBBox]
  set root_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
# the update's pin stands some 210 um west of the root, so its wire is split into four
set update_wire $update_driver
for {set step 1} {$step <= 4} {incr step} {
  set loads [list $update_wire/A]
  if {$step == 1 && [llength $margin_sinks]} {
    lappend loads $margin_foot/A
  }
  set update_wire [add_buffer $trunk_buffer clock_update_$step [get_pins $loads] \
    [expr {$update_x + ($root_x - $update_x) * $step / 5.0}] $row_update]
}
set root [add_buffer $trunk_buffer clock_root [get_pins [list $channel_root/A $lane_root/A $update_wire/A]] $root_x $row_root]

# The trunk is legalized where it stands and fixed there: the tree builder would otherwise move each tap to the
# middle of its registers.
detailed_placement -max_displacement {20 20}
set trunk_cells {}
set queue [list $clock_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match clock_* [$inst getName]]} {
      continue
    }
    $inst setPlacementStatus FIRM
    lappend trunk_cells $inst
    lappend queue [[$inst findITerm Y] getNet]
  }
}
puts "[llength $trunk_cells] trunk cells fixed"

# the taps' own trees
set tap_nets [lmap tap [concat $taps [expr {[llength $margin_sinks] ? $margin_tap : ""}]] {
  get_full_name [get_nets -of_objects [get_pins $tap/Y]]
}]
set other_clocks {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] eq "hclk"} {
    lappend other_clocks [[$bterm getNet] getName]
  }
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -clk_nets [concat $tap_nets $other_clocks]
join_fences
detailed_placement -max_displacement {60 100}
lock_clock_tree

read_built_constraints
estimate_parasitics -placement
report_stage cts_before_repair

# the designed delays
# A partition's registers sit at its clock pin's arrival plus their mean latency, which the partition's flow writes
# beside its view. The channels' registers sit behind the taps' trees. The one branch of the three that lies early
# against the channels' registers, the lanes' or the update's, gets delay buffers at its root, and the channels'
# branch gets them when the lanes lie late. From FF to SS a BUFx2 of regular threshold slows 2.0 times at these
# loads and a BUFx4 of super-low threshold 1.6 times, so the counts of the two that cancel a lag at both corners
# solve two equations in the buffers' steps, the buffers' delays in ps at FF and SS, read from the kit's Liberty
# tables at 0.6 fF and seen in run r17's tree.
set delay_kinds {BUFx2_ASAP7_75t_R {11.6 23.6} BUFx4_ASAP7_75t_SL {12.9 20.7}}
proc delay_mix {lag_ff lag_ss} {
  lassign [dict get $::delay_kinds BUFx2_ASAP7_75t_R] regular_ff regular_ss
  lassign [dict get $::delay_kinds BUFx4_ASAP7_75t_SL] fast_ff fast_ss
  set determinant [expr {$regular_ff * $fast_ss - $regular_ss * $fast_ff}]
  return [list [expr {($lag_ff * $fast_ss - $lag_ss * $fast_ff) / $determinant}] \
    [expr {($lag_ss * $regular_ff - $lag_ff * $regular_ss) / $determinant}]]
}

# Of the counts up to 16 of each kind, those nearest at both corners. A partition's branch is left no more than 5 ps
# earlier than the channels' registers at FF, since the partitions' outputs into channel registers bind hold there
# (record f01). The two kinds slow by nearly the same ratio, so a lag that slows less than they do is met at FF and
# left late at SS.
proc rounded_mix {lag_ff lag_ss {bound 5.0}} {
  lassign [dict get $::delay_kinds BUFx2_ASAP7_75t_R] regular_ff regular_ss
  lassign [dict get $::delay_kinds BUFx4_ASAP7_75t_SL] fast_ff fast_ss
  set choice {}
  for {set regular_count 0} {$regular_count <= 16} {incr regular_count} {
    for {set fast_count 0} {$fast_count <= 16} {incr fast_count} {
      set left_ff [expr {$lag_ff - $regular_count * $regular_ff - $fast_count * $fast_ff}]
      set left_ss [expr {$lag_ss - $regular_count * $regular_ss - $fast_count * $fast_ss}]
      set score [expr {($left_ff > $bound ? 1000.0 : 0.0) + abs($left_ff) + abs($left_ss) + 0.1 * ($regular_count + $fast_count)}]
      if {$choice eq "" || $score < [lindex $choice 0]} {
        set choice [list $score $regular_count $fast_count]
      }
    }
  }
  return [lrange $choice 1 2]
}

proc channel_registers {corner} {
  return [mean_clock_arrival clk $corner]
}
proc partition_registers {inst corner} {
  return [expr {[pin_clock_arrival [$inst getName]/clk $corner] + [view_insertion [[$inst getMaster] getName] $corner]}]
}
proc lanes_registers {corner} {
  set sum 0.0
  foreach lane $::lanes {
    set sum [expr {$sum + [partition_registers $lane $corner]}]
  }
  return [expr {$sum / [llength $::lanes]}]
}
proc add_delays {branch regular fast} {
  set input [get_pins $branch/A]
  lassign [[sta::sta_to_db_inst [get_cells $branch]] getLocation] x y
  set count 0
  foreach cell [concat [lrepeat $regular BUFx2_ASAP7_75t_R] [lrepeat $fast BUFx4_ASAP7_75t_SL]] {
    insert_buffer -buffer_cell $cell -load_pins $input -location [list [microns $x] [microns $y]] \
      -buffer_name clock_delay_${branch}_
    incr count
  }
  estimate_parasitics -placement
  return $count
}

# The taps' trees differ in depth with their loads, 655 registers in channels 0 and 3 against 79 in channels 1 and
# 2, and the synchronizer's tap has two. Each group of the top's registers that lies early against the latest group
# gets delay buffers at its foot, so that the broadcast stages in channels 1 and 2 are not clocked some 19 ps ahead
# of the lanes that they feed.
proc group_registers {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_clock_arrival [get_full_name $pin] $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set groups {}
for {set index 0} {$index < 4} {incr index} {
  lappend groups "channel $index" [lindex $feet $index] [lindex $channel_sinks $index]
}
if {[llength $margin_sinks]} {
  lappend groups "synchronizer" $margin_foot $margin_sinks
}
set report [open reports/clock_balance.txt w]
foreach corner {SS FF} {
  set latest($corner) 0.0
  foreach {name foot pins} $groups {
    set arrival($name,$corner) [group_registers $pins $corner]
    set latest($corner) [expr {max($latest($corner), $arrival($name,$corner))}]
  }
}
foreach {name foot pins} $groups {
  lassign [rounded_mix [expr {$latest(FF) - $arrival($name,FF)}] [expr {$latest(SS) - $arrival($name,SS)}] 1000.0] regular fast
  puts $report [format "%s: %d registers at %.1f ps (SS), %.1f ps (FF), %d BUFx2_ASAP7_75t_R and %d BUFx4_ASAP7_75t_SL at its foot" \
    $name [llength $pins] $arrival($name,SS) $arrival($name,FF) $regular $fast]
  add_delays $foot $regular $fast
}
foreach corner {SS FF} {
  puts $report [format "before the designed delays, %s: channels %.1f ps, lanes %.1f ps, update %.1f ps" $corner \
    [channel_registers $corner] [lanes_registers $corner] [partition_registers $update $corner]]
}
set lag_ff [expr {[channel_registers FF] - [lanes_registers FF]}]
set lag_ss [expr {[channel_registers SS] - [lanes_registers SS]}]
if {$lag_ff >= 0} {
  lassign [rounded_mix $lag_ff $lag_ss] regular fast
  puts $report "lanes' branch: $regular BUFx2_ASAP7_75t_R, $fast BUFx4_ASAP7_75t_SL ([add_delays $lane_root $regular $fast] cells)"
} else {
  lassign [rounded_mix [expr {-$lag_ff}] [expr {-$lag_ss}] 1000.0] regular fast
  puts $report "channels' branch: $regular BUFx2_ASAP7_75t_R, $fast BUFx4_ASAP7_75t_SL ([add_delays $channel_root $regular $fast] cells)"
}
lassign [rounded_mix [expr {[channel_registers FF] - [partition_registers $update FF]}] \
  [expr {[channel_registers SS] - [partition_registers $update SS]}]] regular fast
puts $report "update's branch: $regular BUFx2_ASAP7_75t_R, $fast BUFx4_ASAP7_75t_SL ([add_delays $update_driver $regular $fast] cells)"
foreach corner {SS FF} {
  puts $report [format "after the designed delays, %s: channels %.1f ps" $corner [channel_registers $corner]]
  foreach {name foot pins} $groups {
    puts $report [format "  %-12s registers %.1f ps" $name [group_registers $pins $corner]]
  }
  foreach inst $partitions {
    puts $report [format "  %-9s clock pin %.1f ps, registers %.1f ps" [$inst getName] \
      [pin_clock_arrival [$inst getName]/clk $corner] [partition_registers $inst $corner]]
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

# spread of the top's registers and the clock cells
set report [open reports/clock_balance.txt a]
foreach corner {SS FF} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend arrivals [pin_clock_arrival [get_full_name $pin] $corner]
    }
  }
  puts $report [format "%s: %d registers of the top from %.1f to %.1f ps, mean %.1f ps" $corner [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_clock_arrival clk $corner]]
}
set clock_cells {}
set queue [list $clock_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    dict incr clock_cells [[$inst getMaster] getName]
    lappend queue [[$inst findITerm Y] getNet]
  }
}
puts $report "clock cells of clk: $clock_cells"
close $report
puts [exec cat reports/clock_balance.txt]
report_clock_skew -setup
report_clock_skew -hold
report_design_area

write_db 5_1_cts.odb
