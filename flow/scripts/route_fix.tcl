source $::env(FLOW_SCRIPTS)/load.tcl

read_stage 5_2_route_detail SS
set block [ord::get_db_block]

# markers left by the detailed route
# The router can end its passes with a marker or two between a net and an SRAM's obstruction (the lane's write data
# beside member bank 2 kept one through its last 8 passes). The wires of every net that a marker names are removed,
# and the router routes those nets again from their guides, with every other wire kept.
set nets {}
set report [open reports/route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name]} {
        dict set nets [string map {\\ {}} $name] 1
      }
    }
  }
}
close $report
puts "[dict size $nets] nets named by the detailed route's markers: [dict keys $nets]"

if {[dict size $nets]} {
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of a marker is not in the database"
    }
    odb::dbWire_destroy [$net getWire]
  }
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  detailed_route -output_drc reports/route_fix_drc.rpt -verbose 1
  set markers 0
  set channel [open reports/route_fix_drc.rpt]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $channel
  if {$markers} {
    error "$markers markers remain after routing the nets of the markers again"
  }
  foreach name [dict keys $nets] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "net $name has no wires after routing it again"
    }
  }
}

write_db 5_2_route_fixed.odb
