source $::env(FLOW_SCRIPTS)/load.tcl

read_db 5_3_detail_route.odb
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# nets left with router violations
# Their wires are removed and they are routed again with every other wire in place. The names keep the
# backslashes of the database's bus bits.
set nets {}
set report [open reports/route_drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
  lappend nets $name
}
close $report
set nets [lsort -unique $nets]
puts "routing again: [join $nets {, }]"
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

detailed_route -output_drc reports/route_eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas

write_db 5_3_route_eco.odb
