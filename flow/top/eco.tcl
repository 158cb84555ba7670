source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(TOP_FLOW)/corners.tcl

# ECO on the routed top, timed on its own extracted parasitics
# The estimates of the global routes missed what extraction finds on the routed wires, in slew at the slow corner
# and in setup and hold (runs r15 and r17). Here repair reads the routed wires, and only the nets that it changes
# are routed again.
read_corners 5_3_detail_route
foreach corner {SS FF} {
  read_spef -corner $corner 5_3_detail_route.spef
}
read_built_constraints
set_partition_hold_margin 32
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
report_stage eco_before

# every cell's master, place and connections before the repair
proc signature {inst} {
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend connections [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $connections]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [signature $inst]
}

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set partition_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partition_masters [[$inst getMaster] getName] [$inst getMaster]
  }
}
proc partitions_as {type} {
  dict for {name master} $::partition_masters {
    $master setType $type
  }
}

partitions_as COVER
global_route -start_incremental
partitions_as BLOCK

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
# Setup is mended by sizing and threshold swaps only, since a buffer that repair puts along a crossing would
# stand over a partition.
repair_timing -setup -skip_last_gasp -skip_buffer_removal -skip_buffering
# Routing the changed nets again took up to 11.3 ps of hold from the header inputs between this repair and the
# final extraction (run r19: +10.0 ps here, -0.9 ps final at hdr_in[0]), so the ECO repairs hold 5 ps further than
# ECO_HOLD_MARGIN. The clock tree is left as the tree stage built it.
set cells [cell_names]
repair_timing -hold -hold_margin [expr {$::env(ECO_HOLD_MARGIN) + 5}] -max_buffer_percent 10
place_hold_buffers $cells

# A hold buffer beside a partition pin stands in the channel or margin next to it, clear of the partition's halo,
# so that it joins the fence there and is legalized beside the pin. Placed on the pins of u_lane0's west edge, nine
# of them fell outside the channel's fence and were legalized 13 to 19 um away (run r18).
set halo [expr {round($::env(PARTITION_HALO) * [$block getDbUnitsPerMicron])}]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_boxes [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  foreach box $partition_boxes {
    set west [expr {[$box xMin] - $halo - $width}]
    set east [expr {[$box xMax] + $halo}]
    if {$y >= [$box yMin] && $y <= [$box yMax] && $x > $west && $x < $east} {
      $inst setLocation [expr {$x - $west < $east - $x ? $west : $east}] $y
    }
  }
}
report_stage eco_repair

# cells that the repair added, resized or connected anew
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [signature $inst]} {
    dict set changed $name 1
  }
}
# the nets of removed cells that remain, such as the net that a removed buffer's input and output join
set removed_nets {}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    foreach net_name [lindex $entry 2] {
      set net [$block findNet $net_name]
      if {$net_name ne "-" && $net ne "NULL"} {
        dict set removed_nets $net_name $net
      }
    }
  }
}
puts "ECO: [dict size $changed] cells added, resized or connected anew; [dict size $removed_nets] nets of removed cells"

# Only new and resized cells move: every other cell is locked while they are legalized.
release_crossing_drivers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
lock_clock_tree
join_fences

# Each new or resized cell must land within 10 um of where repair put it, since one pushed further would stand
# away from the wire that it mends. The legalizer may move it further, and the stage then fails naming it.
set displacement 10.0
set chosen {}
foreach name [dict keys $changed] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set chosen $name [$inst getLocation]
  }
}
detailed_placement -max_displacement {60 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_crossing_drivers 6.0
set limit [expr {$displacement * [$block getDbUnitsPerMicron]}]
set far {}
dict for {name location} $chosen {
  lassign $location x y
  lassign [[$block findInst $name] getLocation] new_x new_y
  set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
  if {$distance > $limit} {
    lappend far [format "%s %.1f um" $name [microns $distance]]
  }
}
if {[llength $far]} {
  error "ECO: [llength $far] cells legalized more than $displacement um from where repair put them: [lrange $far 0 19]"
}
puts "ECO: [dict size $chosen] cells legalized within $displacement um"

# The wires of every net on a cell that was added, resized or moved are removed, so that the router routes
# those nets again from their new guides and leaves every other wire as it was.
set touched $removed_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [signature $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"

partitions_as COVER
global_route -end_incremental -allow_congestion -congestion_report_file reports/congestion_eco.rpt
partitions_as BLOCK

# Every net to be routed again needs route guides, since the detailed router leaves a net without them unrouted:
# the stage stops here rather than after the detailed route.
set unguided {}
dict for {name net} $touched {
  if {[$net getITermCount] + [$net getBTermCount] >= 2 && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "ECO: [llength $unguided] nets to route again have no route guides, among them [lrange $unguided 0 9]"
}

# The full route ends with some 20 markers against the top's own M6 blockages beside the partitions' pin columns,
# which the fill stage drops, and no pass removes them, so the ECO's route stops after 20 passes.
if {[dict size $touched]} {
  detailed_route -output_drc reports/eco_route_drc.rpt -droute_end_iter 20 -verbose 1
}
check_antennas

# Rerouting after other moves once broke untouched nets in a partition, so every signal and clock net with more
# than one pin must still have its wires.
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "ECO: [llength $open_nets] nets have no wires, among them [lrange $open_nets 0 9]"
}

check_crossing_drivers 6.0
write_db 5_4_eco.odb
