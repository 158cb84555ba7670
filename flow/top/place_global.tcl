source $::env(FLOW_SCRIPTS)/load.tcl

read_stage 3_pdn SS
read_constraints $::env(SDC_FUNC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

global_placement -skip_io -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# scan chains by location
source $::env(FLOW_ROOT)/flow/scan/scan_stitch.tcl

# port buffers
# Every signal port but clk gets a buffer at its pin, those that face a partition pin too, so that each port sees one
# buffer behind a short wire and the partitions' own port buffers are not loaded with the top's wires.
set inset [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$name eq "clk" || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$die xMin] + $inset), [$die xMax] - $inset)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$die yMin] + $inset), [$die yMax] - $inset)}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -location [list [microns $x] [microns $y]] -buffer_name [string map {[ _ ] {}} $name]_port
}

# repeaters on the long wires
# Repair keeps 30% of slew and 20% of capacitance in hand, because the first routed top read up to 446 ps of
# slew on port buffers that placement estimates had left just under the 320 ps limit.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20

# repeaters on the band join the nearest channel fence
# A fence keeps every other cell out, so a repeater that the resizer put on the band would otherwise be legalized
# above or below the fence, away from the wires that it drives.
set fences {}
foreach group [$block getGroups] {
  if {[string match channel_* [$group getName]]} {
    lappend fences $group [lindex [[$group getRegion] getBoundaries] 0]
  }
}
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [string match *_port* [$inst getName]]
      || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  set distance 0
  foreach {group box} $fences {
    if {$y < [$box yMin] || $y > [$box yMax]} {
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
puts "$joined repeaters joined a channel fence"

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
