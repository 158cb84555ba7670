source $::env(FLOW_SCRIPTS)/load.tcl

read_stage 2_floorplan SS
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# partition straps on M6
# The channel M6 straps continue the lanes' own M6 power pins at the same height and width, so top wiring in the
# band meets the same free tracks in a channel as over a lane.
set strap_layer [$tech findLayer M6]
set partition_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partition_masters [[$inst getMaster] getName] $inst
  }
}
set lane [dict get $partition_masters lfib_lane]
set lane_y [lindex [$lane getLocation] 1]
set straps {}
foreach net {VDD VSS} {
  set mterm [[$lane getMaster] findMTerm $net]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $strap_layer && [$box getDX] > [$box getDY]} {
        lappend straps [list [expr {[$box yMin] + $lane_y}] [$box getDY] $net]
      }
    }
  }
}
set straps [lsort -integer -index 0 $straps]
if {[llength $straps] < 4} {
  error "[[$lane getMaster] getName] has no M6 power strap pairs"
}
lassign [lindex $straps 0] first_y strap_width first_net
lassign [lindex $straps 1] second_y
set strap_spacing [expr {$second_y - $first_y - $strap_width}]
set strap_pitch [expr {[lindex $straps 2 0] - $first_y}]
# pdngen counts a strap's offset to its center, from the core's lower edge
set strap_offset [expr {($first_y + $strap_width / 2 - [[$block getCoreArea] yMin]) % $strap_pitch}]
set strap_order [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]
puts "M6 straps: [microns $strap_width] um wide, [microns $strap_spacing] um apart, pitch [microns $strap_pitch] um, offset [microns $strap_offset] um, $first_net first"

# channel grid
define_pdn_grid -name top -voltage_domains CORE -starts_with $strap_order -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width [microns $strap_width] -spacing [microns $strap_spacing] \
  -pitch [microns $strap_pitch] -offset [microns $strap_offset] -starts_with $strap_order
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.4 -pitch $::env(STRAP_PITCH_M7) -offset 2.0
# M8 and M9 straps are as wide and as close as the deck allows (2 um wide, 1 um apart), because those layers
# carry 0.4 ohm a square and the bumps' current spreads through them.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch $::env(STRAP_PITCH_M8) -offset 1.5
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch $::env(STRAP_PITCH_M9) -offset 1.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The kit's deck wants wider cut spacing than pdngen's default via arrays on V6 and V8, so both take an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions fed from M7
# Over each partition the M7 pairs keep the top's pitch but one pair stands on the partition's vertical center
# line, because sign-off feeds a partition's current into its M6 pins there, and a strap beside that point would
# carry it along a narrow M6 pin first.
foreach master [dict keys $partition_masters] {
  set width [microns [[[dict get $partition_masters $master] getMaster] getWidth]]
  set offset [expr {fmod($width / 2 - 0.472, $::env(STRAP_PITCH_M7))}]
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -starts_with POWER \
    -halo "$::env(PARTITION_HALO) $::env(EDGE_MARGIN) $::env(PARTITION_HALO) $::env(EDGE_MARGIN)"
  add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 0.4 -pitch $::env(STRAP_PITCH_M7) -offset $offset
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $master -layers {M7 M8}
}

pdngen

# margin feeds
# The partitions' M7 grids end at their north and south edges, so the cells in the margins beyond them, port
# buffers and the clock tree's root, drew their current along the M1 and M2 rails from the channels, and these
# dropped up to 2.36% there (run r15). Each full-width partition M7 strap is carried on to the core's edges and
# joined to the M8 straps of its net that it crosses. In every margin these straps, and the full-width M7 straps of
# the west and east margins whose track holds no M7 of the other net, are then joined to the
# rails of its net by stacks of the vias that the channel grid uses, where no pin, grid shape or via stands within
# 0.1 um of a pad on the same layer, and not within 0.8 um of the die's edge. In the west and east margins a stack
# stands on every other rail of its net, the VDD and VSS stacks sharing their rows. Beside the header and AHB pins,
# which enter there on M6, only every fourth VDD rail gets one: stacks on every other rail of both nets blocked half
# of the M6 tracks there, and the header wires, pushed around them, overflowed the global routes (run r16).
proc margin_feeds {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set vias {}
  foreach via [$block getVias] {
    dict set vias [$via getName] $via
  }
  set stack_names {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58 via5_6_120_288_1_2_58_322 via6_7_544_288_4_7_78_78}
  foreach name [concat $stack_names via7_8_544_2000_26_7_78_78] {
    if {![dict exists $vias $name]} {
      error "margin feeds: the grid has no via $name"
    }
  }
  set strap_width [expr {round(0.544 * $units)}]
  set row_height [expr {round(0.27 * $units)}]
  set halo [expr {round($::env(PARTITION_HALO) * $units)}]
  set keepout [expr {round(0.8 * $units)}]
  set clearance [expr {round(0.1 * $units)}]
  # half the width and height of the stack's pads on each layer, with the clearance
  set pads {}
  foreach {layer half_x half_y} {M3 0.050 0.017 M4 0.060 0.023 M5 0.060 0.144 M6 0.272 0.144 M7 0.272 0.144} {
    dict set pads $layer [list [expr {round($half_x * $units) + $clearance}] [expr {round($half_y * $units) + $clearance}]]
  }
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [$inst getBBox]
    }
  }
  set row_x0 [expr {[tcl::mathfunc::min {*}[lmap box $partitions {$box xMin}]] - $halo}]
  set row_x1 [expr {[tcl::mathfunc::max {*}[lmap box $partitions {$box xMax}]] + $halo}]
  set row_y0 [expr {[tcl::mathfunc::min {*}[lmap box $partitions {$box yMin}]] - $halo}]
  set row_y1 [expr {[tcl::mathfunc::max {*}[lmap box $partitions {$box yMax}]] + $halo}]

  # grid shapes: rails, M7 and M8 straps by net, and every shape, via pad and pin on M3 to M7 as obstacles
  set obstacles {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    dict set rails $net_name {}
    dict set straps $net_name {}
    dict set m8 $net_name {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net_name]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
            dict lappend obstacles $layer $rect
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        dict lappend obstacles $layer $rect
        if {$layer eq "M2" && [$box getDX] > [$box getDY]} {
          dict lappend rails $net_name $rect
        } elseif {$layer eq "M7" && [$box getDY] > [$box getDX]} {
          dict lappend straps $net_name $rect
        } elseif {$layer eq "M8" && [$box getDX] > [$box getDY]} {
          dict lappend m8 $net_name $rect
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend obstacles [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin]
      }
    }
  }
  # the span of the pins on the west and east edges, with 2 um beyond
  set pin_spans [dict create west {0 -1} east {0 -1}]
  foreach side {west east} {
    set low {}
    set high {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {($side eq "west" && [$box xMax] < $row_x0) || ($side eq "east" && [$box xMin] > $row_x1)} {
            lappend low [$box yMin]
            lappend high [$box yMax]
          }
        }
      }
    }
    if {[llength $low]} {
      dict set pin_spans $side [list [expr {[tcl::mathfunc::min {*}$low] - 2 * $units}] [expr {[tcl::mathfunc::max {*}$high] + 2 * $units}]]
    }
  }
  # obstacles on M3 to M7 in 1 um bins of y
  set bins {}
  proc add_obstacle {layer rect} {
    upvar bins bins pads pads units units
    lassign $rect x0 y0 x1 y1
    set reach [lindex [dict get $pads $layer] 1]
    for {set bin [expr {($y0 - $reach) / $units}]} {$bin <= ($y1 + $reach) / $units} {incr bin} {
      dict lappend bins $layer,$bin $rect
    }
  }
  foreach layer {M3 M4 M5 M6 M7} {
    if {[dict exists $obstacles $layer]} {
      foreach rect [dict get $obstacles $layer] {
        add_obstacle $layer $rect
      }
    }
  }
  proc clear_of {layer xc yc net_name same_net} {
    upvar bins bins pads pads units units
    lassign [dict get $pads $layer] half_x half_y
    set key $layer,[expr {$yc / $units}]
    if {![dict exists $bins $key]} {
      return 1
    }
    foreach rect [dict get $bins $key] {
      lassign $rect ox0 oy0 ox1 oy1 owner
      if {!$same_net && $owner eq $net_name} {
        continue
      }
      if {$ox0 < $xc + $half_x && $ox1 > $xc - $half_x && $oy0 < $yc + $half_y && $oy1 > $yc - $half_y} {
        return 0
      }
    }
    return 1
  }

  # straps to carry on: full width, and in a partition or in a track that holds no M7 of the other net
  set feeds {}
  set new_m7 {}
  foreach net_name {VDD VSS} {
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    dict set feeds $net_name {}
    foreach strap [dict get $straps $net_name] {
      lassign $strap x0 y0 x1 y1
      if {$x1 - $x0 < $strap_width} {
        continue
      }
      set partition_strap 0
      foreach part $partitions {
        if {$x0 >= [$part xMin] && $x1 <= [$part xMax]} {
          set partition_strap 1
        }
      }
      set margin_strap [expr {$x1 < $row_x0 || $x0 > $row_x1}]
      if {!$partition_strap && !$margin_strap} {
        continue
      }
      set free 1
      foreach rect [dict get $obstacles M7] {
        lassign $rect ox0 oy0 ox1 oy1 owner
        if {$owner ne $net_name && $ox0 < $x1 + $clearance && $ox1 > $x0 - $clearance} {
          set free 0
        }
      }
      if {$free} {
        dict lappend feeds $net_name [list {*}[lrange $strap 0 3] $partition_strap]
      }
    }
  }

  set counts {extensions 0 stacks 0 m8 0 skipped 0}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach strap [dict get $feeds $net_name] {
      lassign $strap x0 y0 x1 y1 partition_strap
      set xc [expr {($x0 + $x1) / 2}]
      foreach {lo hi} [list [$core yMin] $y0 $y1 [$core yMax]] {
        if {$hi - $lo <= 0 || !$partition_strap} {
          continue
        }
        odb::dbSBox_create $swire [$tech findLayer M7] $x0 $lo $x1 $hi STRIPE
        add_obstacle M7 [list $x0 $lo $x1 $hi $net_name]
        lappend new_m7 [list $x0 $lo $x1 $hi $net_name]
        dict incr counts extensions
        foreach strap8 [dict get $m8 $net_name] {
          lassign $strap8 mx0 my0 mx1 my1
          if {$mx0 > $x0 || $mx1 < $x1 || $my0 < $lo || $my1 > $hi} {
            continue
          }
          odb::dbSBox_create $swire [dict get $vias via7_8_544_2000_26_7_78_78] $xc [expr {($my0 + $my1) / 2}] STRIPE
          dict incr counts m8
        }
      }
      # stacks from the rails, in the margins
      set side_margin [expr {$x1 < $row_x0 || $x0 > $row_x1}]
      set side_pins [dict get $pin_spans [expr {$x1 < $row_x0 ? "west" : "east"}]]
      foreach rail [dict get $rails $net_name] {
        lassign $rail rx0 ry0 rx1 ry1
        set yc [expr {($ry0 + $ry1) / 2}]
        if {$rx0 > $xc || $rx1 < $xc || (!$partition_strap && ($yc < $y0 || $yc > $y1))} {
          continue
        }
        if {$yc - [$die yMin] < $keepout || [$die yMax] - $yc < $keepout ||
            $xc - [$die xMin] < $keepout || [$die xMax] - $xc < $keepout} {
          continue
        }
        if {!($yc < $row_y0 || $yc > $row_y1 || $side_margin)} {
          continue
        }
        set row [expr {round(double($yc) / $row_height)}]
        if {$side_margin && $yc >= [lindex $side_pins 0] && $yc <= [lindex $side_pins 1]} {
          if {$net_name ne "VDD" || $row % 8 != 0} {
            continue
          }
        } elseif {$side_margin && $row % 4 != ($net_name eq "VDD" ? 0 : 1)} {
          continue
        }
        set clear 1
        foreach layer {M3 M4 M5 M6} {
          if {![clear_of $layer $xc $yc $net_name 1]} {
            set clear 0
          }
        }
        if {![clear_of M7 $xc $yc $net_name 0]} {
          set clear 0
        }
        if {!$clear} {
          dict incr counts skipped
          continue
        }
        foreach name $stack_names {
          odb::dbSBox_create $swire [dict get $vias $name] $xc $yc STRIPE
        }
        foreach layer {M3 M4 M5 M6} {
          lassign [dict get $pads $layer] half_x half_y
          set half_x [expr {$half_x - $clearance}]
          set half_y [expr {$half_y - $clearance}]
          add_obstacle $layer [list [expr {$xc - $half_x}] [expr {$yc - $half_y}] [expr {$xc + $half_x}] [expr {$yc + $half_y}] $net_name]
        }
        dict incr counts stacks
      }
    }
  }

  # no new M7 of one net may come within 0.072 um of M7 of the other
  set spacing [expr {round(0.072 * $units)}]
  foreach rect $new_m7 {
    lassign $rect x0 y0 x1 y1 net_name
    foreach other [concat [dict get $obstacles M7] $new_m7] {
      lassign $other ox0 oy0 ox1 oy1 owner
      if {$owner ne $net_name && $owner ne "pin" && $ox0 < $x1 + $spacing && $ox1 > $x0 - $spacing && $oy0 < $y1 + $spacing && $oy1 > $y0 - $spacing} {
        error "margin feeds: $net_name M7 at ([expr {$x0 / double($units)}], [expr {$y0 / double($units)}]) meets $owner"
      }
    }
  }
  puts "margin feeds: [dict get $counts extensions] M7 extensions, [dict get $counts m8] vias to M8,\
 [dict get $counts stacks] via stacks to the rails, [dict get $counts skipped] left out beside other grid shapes"
}
margin_feeds

# grid checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

write_db 3_pdn.odb
