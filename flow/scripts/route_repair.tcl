source $::env(FLOW_SCRIPTS)/corners.tcl

read_corners 5_2_route_fixed
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner 5_2_route_fixed.spef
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

# hold repair by threshold voltage
# A hold buffer would need new wires as well, so a path that misses hold at the fast corner by the routed wires
# takes the slower twin of one of its cells in each pass, nearest the capture end first, where the cell keeps 30 ps
# of setup slack. The update partition's SRAM write data missed by 1.0 ps after its hold repair on the global routes.
set slower {SL L L R}
set hold_swaps 0
for {set pass 0} {$pass < 8} {incr pass} {
  set changed 0
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavor] || ![dict exists $slower $flavor]
          || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || [get_property $pin slack_max] < 30.0} {
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */$base[dict get $slower $flavor]] 0]
      incr changed
      break
    }
  }
  incr hold_swaps $changed
  if {$changed == 0} {
    break
  }
}
puts "$hold_swaps cells swapped to a slower twin for hold"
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
