source $::env(FLOW_SCRIPTS)/load.tcl

# libraries and netlist
read_lef $::env(TECH_LEF_FILE)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(SRAM_LEF_FILES) $::env(PARTITION_LEFS)] {
  read_lef $lef
}
read_libraries SS
read_verilog 1_synth.v
link_design $::env(LEVEL)
read_constraints $::env(SDC_FUNC)
source $::env(KIT)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# partitions in pipe order
# The update partition stands at the west end and the lanes follow in the order of their names.
set partitions {}
set lanes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] getName] eq "lfib_update"} {
    set partitions [list $inst]
  } else {
    lappend lanes [list [$inst getName] $inst]
  }
}
foreach entry [lsort -dictionary -index 0 $lanes] {
  lappend partitions [lindex $entry 1]
}
if {[llength $partitions] != 5} {
  error "expected u_update and four lanes, found [lmap p $partitions {$p getName}]"
}

# die from the partitions
# Partition origins sit on the M5 and M6 track grids so that their pins stay on track, and every channel is at most CHANNEL_WIDTH.
set channel [expr {round($::env(CHANNEL_WIDTH) * $dbu)}]
set x_grid [expr {round(0.048 * $dbu)}]
set y_grid [expr {round(0.192 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set margin [expr {round($::env(EDGE_MARGIN) * $dbu)}]
set origin_y [expr {($margin + $y_grid - 1) / $y_grid * $y_grid}]
set x [expr {($margin + $x_grid - 1) / $x_grid * $x_grid}]
set height 0
set origins {}
foreach inst $partitions {
  lappend origins $x
  set master [$inst getMaster]
  set height [expr {max($height, [$master getHeight])}]
  set x [expr {($x + [$master getWidth] + $channel) / $x_grid * $x_grid}]
}
set last [lindex $partitions end]
set die_width [expr {([lindex $origins end] + [[$last getMaster] getWidth] + $margin + $site_width - 1) / $site_width * $site_width}]
set die_height [expr {($origin_y + $height + $margin + $row_height - 1) / $row_height * $row_height}]

# The core stands one row in from the die, so that the outer supply rails lie whole inside it.
set die "0 0 [microns $die_width] [microns $die_height]"
set core "[microns [expr {5 * $site_width}]] [microns $row_height] \
  [microns [expr {$die_width - 5 * $site_width}]] [microns [expr {$die_height - $row_height}]]"
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $::env(KIT)/openRoad/make_tracks.tcl

# partitions in one row
foreach inst $partitions origin $origins {
  place_macro -macro_name [$inst getName] -location "[microns $origin] [microns $origin_y]" -orientation R0 -exact
}

# keep-outs and rows
set halo [expr {round($::env(PARTITION_HALO) * $dbu)}]
foreach inst $partitions {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(PARTITION_HALO) \
  -halo_width_y $::env(PARTITION_HALO)

# the band
# The partitions keep their own M6 signals out of a band of BAND_HEIGHT across their middle, where top wiring crosses them.
set band_layer [$tech findLayer M6]
set lane_master [[lindex $partitions 1] getMaster]
set band_bottom [expr {$origin_y + [$lane_master getHeight] / 2 - round($::env(BAND_HEIGHT) * $dbu / 2)}]
set band_top [expr {$band_bottom + round($::env(BAND_HEIGHT) * $dbu)}]
foreach inst $partitions {
  set master [$inst getMaster]
  set signal_shapes {}
  set supply_shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $band_layer} {
          continue
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend supply_shapes $box
        } else {
          lappend signal_shapes $box
        }
      }
    }
  }

  # An obstruction that only covers a supply strap pair is the strap itself.
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne $band_layer} {
      continue
    }
    set low [$box yMax]
    set high [$box yMin]
    foreach strap $supply_shapes {
      if {[$strap yMax] >= [$box yMin] && [$strap yMin] <= [$box yMax]} {
        set low [expr {min($low, [$strap yMin])}]
        set high [expr {max($high, [$strap yMax])}]
      }
    }
    if {$low > [$box yMin] || $high < [$box yMax]} {
      lappend signal_shapes $box
    }
  }

  foreach box $signal_shapes {
    if {[$box yMax] + $origin_y > $band_bottom && [$box yMin] + $origin_y < $band_top} {
      error "[$master getName] has M6 signal shapes in the band"
    }
  }
}
puts "band: [microns $band_bottom] to [microns $band_top] um on M6"

# routing blockages over the partitions
# Below M6 the top never crosses a partition, and on M6 only in the band. The blockages stand 0.5 um inside the
# partition edges, so that the partition pins stay reachable. On M6 they stand 1 um inside the west and east edges,
# and the partitions' own M6 shapes in their views guard that strip, because the detailed router lands vias from
# M7 there beside the pin columns.
set inset [expr {round(0.5 * $dbu)}]
set band_inset [expr {round(1.0 * $dbu)}]
foreach inst $partitions {
  set box [$inst getBBox]
  set left [expr {[$box xMin] + $inset}]
  set right [expr {[$box xMax] - $inset}]
  set bottom [expr {[$box yMin] + $inset}]
  set top [expr {[$box yMax] - $inset}]
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top
  }
  set left [expr {[$box xMin] + $band_inset}]
  set right [expr {[$box xMax] - $band_inset}]
  odb::dbObstruction_create $block $band_layer $left $bottom $right $band_bottom
  odb::dbObstruction_create $block $band_layer $left $band_top $right $top
}

# free M6 tracks across the band at a die edge, clear of the neighbouring partition's own shapes
proc band_tracks {inst band_layer band_bottom band_top} {
  set blocked {}
  set origin_y [lindex [$inst getLocation] 1]
  foreach box [[$inst getMaster] getObstructions] {
    if {[$box getTechLayer] eq $band_layer} {
      lappend blocked [list [expr {[$box yMin] + $origin_y}] [expr {[$box yMax] + $origin_y}]]
    }
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $band_layer} {
          lappend blocked [list [expr {[$box yMin] + $origin_y}] [expr {[$box yMax] + $origin_y}]]
        }
      }
    }
  }
  set clearance [expr {[$band_layer getSpacing] + [$band_layer getWidth] / 2}]
  set grid [$band_layer getPitch]
  set offset [expr {$grid / 4}]
  set tracks {}
  for {set y [expr {($band_bottom / $grid + 1) * $grid + $offset}]} {$y + $clearance < $band_top} {incr y $grid} {
    set free 1
    foreach interval $blocked {
      if {$y + $clearance > [lindex $interval 0] && $y - $clearance < [lindex $interval 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $y
    }
  }
  return $tracks
}

# pins
# Each port faces the partition pin that it feeds, on the same track, so the top routes it straight across the margin.
set pin_depth [expr {round(0.2 * $dbu)}]
set vertical_layer [$tech findLayer M5]
set horizontal_layer [$tech findLayer M4]

proc place_port {name layer x y} {
  upvar #0 pin_depth pin_depth
  set width [$layer getWidth]
  if {[$layer getDirection] eq "VERTICAL"} {
    set size "[microns $width] [microns [expr {2 * $pin_depth}]]"
  } else {
    set size "[microns [expr {2 * $pin_depth}]] [microns $width]"
  }
  place_pin -pin_name $name -layer [$layer getName] -location "[microns $x] [microns $y]" \
    -pin_size $size -force_to_die_boundary
}

proc partition_pin {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return "NULL"
}

set sides {
  south {req* clk rst_n scan_*}
  north {res*}
  west {ahb_* hclk hresetn hdr_in*}
  east {hdr_out*}
}
proc port_side {name sides} {
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  error "no side for port $name"
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side [port_side $name $sides]
  set iterm [partition_pin $bterm]
  if {$iterm eq "NULL" || [string match hdr_* $name] || $name in {clk scan_en}} {
    continue
  }
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  if {$side in {south north}} {
    if {[$layer getDirection] ne "VERTICAL"} {
      set layer $vertical_layer
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    place_port $name $layer $x [expr {$side eq "south" ? 0 : $die_height}]
  } else {
    if {[$layer getDirection] ne "HORIZONTAL"} {
      set layer $horizontal_layer
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    place_port $name $layer [expr {$side eq "west" ? 0 : $die_width}] $y
  }
}

# header bus across the band
set tracks_west [band_tracks [lindex $partitions 0] $band_layer $band_bottom $band_top]
set tracks_east [band_tracks [lindex $partitions end] $band_layer $band_bottom $band_top]
set bus_width [llength [get_ports hdr_in*]]
if {[llength $tracks_west] < $bus_width || [llength $tracks_east] < $bus_width} {
  error "the band has [llength $tracks_west] and [llength $tracks_east] free tracks at the die edges for $bus_width header bits"
}
for {set i 0} {$i < $bus_width} {incr i} {
  set west [lindex $tracks_west [expr {$i * [llength $tracks_west] / $bus_width}]]
  set east [lindex $tracks_east [expr {$i * [llength $tracks_east] / $bus_width}]]
  place_port "hdr_in\[$i\]" $band_layer 0 $west
  place_port "hdr_out\[$i\]" $band_layer $die_width $east
}

# clock, reset and the top chains under the channels
# clk and scan_en enter under the channel nearest the middle of the die, and each top chain under the channels it
# runs through. rst_n follows the synchronizer below.
set channels {}
foreach inst [lrange $partitions 1 end] {
  set lane_edge [lindex [$inst getLocation] 0]
  lappend channels [expr {$lane_edge - $channel / 2}]
}
set middle [lindex [lsort -integer -index 1 [lmap c $channels {list $c [expr {abs($c - $die_width / 2)}]}]] 0 0]
set track [$vertical_layer getPitch]
set offset [expr {$track / 4}]
proc on_track {x track offset} {
  return [expr {$x / $track * $track + $offset}]
}
place_port clk $vertical_layer [on_track $middle $track $offset] 0
place_port scan_en $vertical_layer [on_track [expr {$middle + 8 * $track}] $track $offset] 0
foreach {name position} [list {scan_in[11]} 0 {scan_out[11]} 1 {scan_in[12]} 2 {scan_out[12]} 3] {
  place_port $name $vertical_layer [on_track [expr {[lindex $channels $position] + 16 * $track}] $track $offset] 0
}

# scan flops
source $::env(FLOW_ROOT)/flow/scan/scan_swap.tcl

# top units in the channels
# Each stage stays in the channel west of the lane that it serves, on the band and a little beyond it, where the
# lane's broadcast and reset pins are.
set channel_units {
  u_lane0 {u_header_stage_a u_broadcast_stage0}
  u_lane1 {u_broadcast_stage1}
  u_lane2 {u_broadcast_stage2}
  u_lane3 {u_header_stage_b u_broadcast_stage3}
}
set reach [expr {round(12 * $dbu)}]
proc fence {name box units} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    foreach unit $units {
      if {[string match $unit/* [$inst getName]]} {
        $group addInst $inst
      }
    }
  }
  puts "$name: [llength [$group getInsts]] cells of $units"
}
dict for {lane units} $channel_units {
  set index [lsearch $partitions [$block findInst $lane]]
  set west_edge [[[lindex $partitions [expr {$index - 1}]] getBBox] xMax]
  set east_edge [[[lindex $partitions $index] getBBox] xMin]
  fence "channel_$lane" [list [expr {$west_edge + $halo}] [expr {$band_bottom - $reach}] \
    [expr {$east_edge - $halo}] [expr {$band_top + $reach}]] $units
}

# the reset synchronizer beside the u_update reset pin, in the west margin or the first channel
set update [lindex $partitions 0]
set reset_pin [[$update findITerm rst_n] getBBox]
set reset_y [expr {([$reset_pin yMin] + [$reset_pin yMax]) / 2}]
if {[$reset_pin xMin] - [[$update getBBox] xMin] < [[$update getBBox] xMax] - [$reset_pin xMax]} {
  set strip [list [[$block getCoreArea] xMin] [expr {[[$update getBBox] xMin] - $halo}]]
} else {
  set strip [list [expr {[[$update getBBox] xMax] + $halo}] [expr {[[[lindex $partitions 1] getBBox] xMin] - $halo}]]
}
fence reset_synchronizer [list [lindex $strip 0] [expr {$reset_y - $reach}] [lindex $strip 1] [expr {$reset_y + $reach}]] \
  u_core_reset_sync
place_port rst_n $vertical_layer [on_track [expr {([lindex $strip 0] + [lindex $strip 1]) / 2}] $track $offset] 0

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

# floorplan report
set report [open reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, band %.3f to %.3f um on M6" [microns $die_width] [microns $die_height] \
  [microns $band_bottom] [microns $band_top]]
set previous_edge 0
foreach inst $partitions {
  set box [$inst getBBox]
  puts $report [format "%-10s %-12s %-3s %8.3f %8.3f, channel to the west %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [expr {[$box xMin] - $previous_edge}]]]
  set previous_edge [$box xMax]
}
puts $report [format "east margin %.3f um" [microns [expr {$die_width - $previous_edge}]]]
foreach side {south north west east} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [port_side [$bterm getName] $sides] eq $side} {
      incr count
    }
  }
  puts $report "$count pins on the $side edge"
}
close $report
puts [exec cat reports/floorplan.txt]

report_design_area
write_db 2_floorplan.odb
