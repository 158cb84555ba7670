source $::env(FLOW_SCRIPTS)/load.tcl

read_stage 3_pdn SS
read_constraints $::env(SDC_FUNC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

global_placement -skip_io -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# scan chains by location
source $::env(FLOW_ROOT)/flow/scan/scan_stitch.tcl

# partitions and the gaps between them
# Gap 0 is the west margin, gap k the channel west of the k-th partition from the west, and the last gap the east
# margin. A point over a partition belongs to the gap beside the nearer of its west and east edges.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(PARTITION_HALO) * $dbu)}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
proc gap_of {x} {
  set gap 0
  foreach inst $::partitions {
    set box [$inst getBBox]
    if {$x > ([$box xMin] + [$box xMax]) / 2} {
      incr gap
    }
  }
  return $gap
}
lassign [band] band_bottom band_top
set band_bottom [expr {round($band_bottom * $dbu)}]
set band_top [expr {round($band_top * $dbu)}]
set band_reach [expr {round(14 * $dbu)}]

# port buffers
# Every signal port but clk gets a buffer at its pin, those that face a partition pin too, so that each port sees one
# buffer behind a short wire and the partitions' own port buffers are not loaded with the top's wires. Each is sized
# below with the repeaters, for the wire that it drives.
set inset [expr {round(2.0 * $dbu)}]
set die [$block getDieArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$name eq "clk" || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$die xMin] + $inset), [$die xMax] - $inset)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$die yMin] + $inset), [$die yMax] - $inset)}]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -location [list [microns $x] [microns $y]] -buffer_name [string map {[ _ ] {}} $name]_port]
  dict set port_buffers [[sta::sta_to_db_inst $buffer] getName] [$bterm getIoType]
}

# repeaters
# Every net that leaves its gap through the band gets one driver at the start of each partition that it crosses,
# in the gap that the crossing starts from, on the net's row in the band. The driver of the first crossing is the
# net's own port buffer where it has one in that gap. Each driver is sized for the longest wire that it drives,
# with half as much again for detours and vertical runs on the lower layers: the reach of each buffer is the M6
# length that it drives within 160 ps of slew at SS (specification, section Repeaters).
set repeater_reach {BUFx2 92 BUFx3 133 BUFx4 161 BUFx5 181 BUFx6f 195 BUFx8 206 BUFx10 214 BUFx12 218 BUFx16f 222}
set detour 1.5
proc repeater_cell {length} {
  dict for {cell reach} $::repeater_reach {
    if {$reach >= $::detour * $length} {
      return ${cell}_ASAP7_75t_R
    }
  }
  return BUFx16f_ASAP7_75t_R
}
proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc bterm_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc in_band {y} {
  return [expr {$y > $::band_bottom - $::band_reach && $y < $::band_top + $::band_reach}]
}
proc longest_wire {x y points} {
  set longest 0
  foreach point $points {
    set longest [expr {max($longest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
  }
  return [microns $longest]
}

# start of the crossing of a partition from the gap on its west or east side
proc crossing_start {gap direction width} {
  if {$direction > 0} {
    set box [[lindex $::partitions $gap] getBBox]
    return [expr {[$box xMin] - $::halo - $width - round(0.1 * $::dbu)}]
  }
  set box [[lindex $::partitions [expr {$gap - 1}]] getBBox]
  return [expr {[$box xMax] + $::halo + round(0.1 * $::dbu)}]
}

set crossing_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getName] eq "clk"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] == 0 || [llength [$net getBTerms]]} {
    continue
  }
  if {[lsearch -exact {CLK clk} [[$driver getMTerm] getName]] >= 0} {
    continue
  }
  set clocked 0
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      set clocked 1
    }
  }
  if {$clocked} {
    continue
  }
  lassign [iterm_point $driver] driver_x driver_y
  set home [gap_of $driver_x]
  set far 0
  set per_gap {}
  foreach iterm $sinks {
    lassign [iterm_point $iterm] x y
    if {[gap_of $x] != $home && [in_band $y]} {
      set far 1
    }
    dict incr per_gap [gap_of $x]
  }
  # A net with many loads in one gap, such as scan_en, is a tree for repair to build, not a crossing.
  if {$far && [tcl::mathfunc::max {*}[dict values $per_gap]] <= 8} {
    lappend crossing_nets [list $net $driver $sinks $home $driver_x $driver_y]
  }
}

# rows in the band
# Each net crosses on the mean row of its driver and band-side loads. The nets of each gap are spread evenly over
# the band in the order of those rows, 2 um in from its edges, so that no row holds more repeaters than a channel
# row can take beside the others. A header input keeps the row of its pin.
set rows {}
set wanted {}
foreach entry $crossing_nets {
  lassign $entry net driver sinks home driver_x driver_y
  if {[dict exists $port_buffers [[$driver getInst] getName]]} {
    dict set rows [$net getName] $driver_y
    continue
  }
  set total $driver_y
  set count 1
  foreach iterm $sinks {
    lassign [iterm_point $iterm] x y
    if {[gap_of $x] != $home && [in_band $y]} {
      set total [expr {$total + $y}]
      incr count
    }
  }
  dict lappend wanted $home [list [$net getName] [expr {$total / $count}]]
}
set edge [expr {round(2 * $dbu)}]
dict for {home nets} $wanted {
  set nets [lsort -real -index 1 $nets]
  set step [expr {($band_top - $band_bottom - 2 * $edge) / double(max(1, [llength $nets] - 1))}]
  set index 0
  foreach entry $nets {
    dict set rows [lindex $entry 0] [expr {round($band_bottom + $edge + $index * $step)}]
    incr index
  }
}

set report [open reports/repeaters.txt w]
set crossing_ports {}
set crossing_drivers {}
set repeater_count 0
set resized_ports 0
foreach entry $crossing_nets {
  lassign $entry net driver sinks home driver_x driver_y
  set driver_inst [$driver getInst]
  set port_driver [expr {[dict exists $port_buffers [$driver_inst getName]]}]

  # sinks by gap, and the net's row in the band
  set by_gap {}
  foreach iterm $sinks {
    lassign [iterm_point $iterm] x y
    set gap [gap_of $x]
    if {$gap != $home && [in_band $y]} {
      dict lappend by_gap $gap $iterm
    }
  }
  set row [dict get $rows [$net getName]]

  # one chain to the east and one to the west, built from the far end back to the driver
  foreach direction {1 -1} {
    set gaps {}
    foreach gap [dict keys $by_gap] {
      if {($gap - $home) * $direction > 0} {
        lappend gaps $gap
      }
    }
    if {![llength $gaps]} {
      continue
    }
    set gaps [lsort -integer $gaps]
    set last [expr {$direction > 0 ? [lindex $gaps end] : [lindex $gaps 0]}]
    set next_input ""
    set next_point {}
    for {set gap [expr {$last - $direction}]} {($gap - $home) * $direction >= 0} {incr gap [expr {-$direction}]} {
      set loads [expr {[dict exists $by_gap [expr {$gap + $direction}]] ? [dict get $by_gap [expr {$gap + $direction}]] : {}}]
      set points [lmap iterm $loads {iterm_point $iterm}]
      if {$next_input ne ""} {
        lappend loads $next_input
        lappend points $next_point
      }
      if {$gap == $home && $port_driver} {
        set cell [repeater_cell [longest_wire $driver_x $driver_y $points]]
        if {[[$driver_inst getMaster] getName] ne $cell} {
          replace_cell [get_cells [$driver_inst getName]] $cell
          incr resized_ports
        }
        dict set crossing_ports [$driver_inst getName] 1
        lappend crossing_drivers $driver_inst
        puts $report [format "%-40s %-22s gap %d %8.2f %8.2f %6.1f um port" [$driver_inst getName] $cell $gap \
          [microns $driver_x] [microns $driver_y] [longest_wire $driver_x $driver_y $points]]
        break
      }
      set width [expr {round(0.9 * $dbu)}]
      set x [crossing_start $gap $direction $width]
      set cell [repeater_cell [longest_wire $x $row $points]]
      incr repeater_count
      set load_pins [lmap iterm $loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $load_pins \
        -location [list [microns $x] [microns $row]] -buffer_name crossing_repeater_]]
      lappend crossing_drivers $inst
      set master [$inst getMaster]
      puts $report [format "%-40s %-22s gap %d %8.2f %8.2f %6.1f um" [$inst getName] $cell $gap \
        [microns [expr {$x + [$master getWidth] / 2}]] [microns [expr {$row + [$master getHeight] / 2}]] \
        [longest_wire $x $row $points]]
      set next_input [$inst findITerm A]
      set next_point [list $x $row]
    }
  }
}
close $report
puts "[llength $crossing_nets] nets cross a partition: $repeater_count repeaters, $resized_ports port buffers resized"

# port buffers that drive no crossing, sized for their own wire
foreach {name io} $port_buffers {
  set inst [$block findInst $name]
  set output [$inst findITerm Y]
  lassign [iterm_point $output] x y
  set points {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [iterm_point $iterm]
    }
  }
  foreach bterm [[$output getNet] getBTerms] {
    lappend points [bterm_point $bterm]
  }
  set length [longest_wire $x $y $points]
  # an output port's load of 3 fF counts as 14 um of wire
  if {$io eq "OUTPUT"} {
    set length [expr {$length + 14}]
  }
  set cell [repeater_cell $length]
  if {[[$inst getMaster] getName] ne $cell && ![dict exists $crossing_ports $name]} {
    replace_cell [get_cells $name] $cell
  }
}

# repeaters on the long wires that stay out of the band
# Repair keeps 30% of slew and 20% of capacitance in hand, because the first routed top read up to 446 ps of
# slew on port buffers that placement estimates had left just under the 320 ps limit.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20

# repeaters on the band join the nearest channel fence
# A fence keeps every other cell out, so a repeater that the resizer put on the band would otherwise be legalized
# above or below the fence, away from the wires that it drives. Each driver of the repeater plan joins the fence
# that holds its place, such as the reset synchronizer's in the west margin, which covers a third of the band there.
set fences {}
foreach group [$block getGroups] {
  if {[$group getRegion] ne "NULL"} {
    lappend fences $group [lindex [[$group getRegion] getBoundaries] 0]
  }
}
set planned {}
foreach inst $crossing_drivers {
  dict set planned [$inst getName] 1
}
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    continue
  }
  set crossing [dict exists $planned [$inst getName]]
  if {!$crossing && [string match *_port* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  set distance 0
  foreach {group box} $fences {
    if {$y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    if {$crossing && ($x < [$box xMin] || $x > [$box xMax])} {
      continue
    }
    if {!$crossing && ![string match channel_* [$group getName]]} {
      continue
    }
    set gap [expr {abs($x - ([$box xMin] + [$box xMax]) / 2)}]
    if {$nearest eq "" || $gap < $distance} {
      set nearest $group
      set distance $gap
    }
  }
  if {$nearest ne ""} {
    $nearest addInst $inst
    incr joined
  }
}
puts "$joined repeaters joined a fence"

# constraint checks
# Every endpoint must be constrained and every clock known, or the stage fails.
check_setup -verbose > reports/check_setup_global.txt
set findings [exec cat reports/check_setup_global.txt]
if {[string trim $findings] ne ""} {
  puts $findings
  error "check_setup found unconstrained or unclocked paths"
}
report_worst_slack -max
report_tns

write_db 4_1_place_global.odb
