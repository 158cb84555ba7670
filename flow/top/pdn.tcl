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
