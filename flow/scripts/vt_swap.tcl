source $::env(FLOW_SCRIPTS)/load.tcl

read_db 5_2_route_fixed.odb
set block [ord::get_db_block]

# swaps chosen by the repair on the routed wires
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
set swaps [open reports/route_repair_swaps.txt]
while {[gets $swaps line] >= 0} {
  lassign $line name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
close $swaps

set still_routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr still_routed
  }
}
if {$still_routed != $routed} {
  error "[expr {$routed - $still_routed}] nets lost their wires in the swaps"
}

write_db 5_3_route_repair.odb
