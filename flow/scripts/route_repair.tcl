source $::env(FLOW_SCRIPTS)/corners.tcl

read_corners 5_2_route_detail
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner 5_2_route_detail.spef
}
read_built_constraints
set_dont_use $::env(DONT_USE_CELLS)
report_stage route_repair_before

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# setup repair by threshold voltage
# Only swaps between the L, R and SL twins of a cell are allowed, whose layouts differ in the implant alone, so
# every wire can stay as routed. A swap in this session needs the global router, which removes the wires of every
# net on a swapped cell, so the swaps are only listed here and made on the routed database in a session of their own.
# Rerouting after other moves broke untouched nets in the detailed router.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -sequence vt_swap
report_stage route_repair

set swaps [open reports/route_repair_swaps.txt w]
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  set new [[$inst getMaster] getName]
  if {$new eq $old} {
    continue
  }
  if {[regsub {_(L|R|SL)$} $old {}] ne [regsub {_(L|R|SL)$} $new {}]} {
    error "[$inst getName] went from $old to $new, which needs new wires"
  }
  puts $swaps [list [$inst getName] $new]
}
close $swaps
