source $::env(FLOW_SCRIPTS)/load.tcl

read_db 5_4_eco.odb
set block [ord::get_db_block]

# threshold voltage swaps on the extracted ECO
# The ECO's own route moved some header inputs past their setup, and left a few drivers over the slew limit
# (run r17). A swap between the L, R and SL twins of a cell changes the implant alone, so every wire stays as
# routed. The swaps are chosen in a session of its own, since extraction drops the router's patches from the
# session that runs it.
set chooser [open swap_chooser.tcl w]
puts $chooser {
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(TOP_FLOW)/corners.tcl
read_corners 5_4_eco
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef 5_4_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner 5_4_eco.spef
}
read_built_constraints
set_dont_use $::env(DONT_USE_CELLS)
report_stage swaps_before

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# setup
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence vt_swap

# slew: each driver of a pin over the limit takes its SL twin
report_check_types -max_slew -violators > reports/swaps_slew.txt
set report [open reports/swaps_slew.txt]
while {[gets $report line] >= 0} {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    continue
  }
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  }
  if {[llength $pin] != 1} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set twin [regsub {_(L|R)$} [[$inst getMaster] getName] {_SL}]
  if {$twin ne [[$inst getMaster] getName] && [[ord::get_db] findMaster $twin] ne "NULL"} {
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
}
close $report

# hold: a path that misses hold at FF on the extracted ECO takes the slower twin of one of its cells in each pass,
# nearest the capture end first, where the cell keeps 30 ps of setup slack. Clock cells and the drivers of the
# repeater plan keep their flavors. The ECO's hold buffers, moved beside their loads after its repair, left one
# path at -6.8 ps by its estimates in run p04.
set fixed_cells {}
foreach name [crossing_driver_names] {
  dict set fixed_cells $name 1
}
set slower {SL L L R}
set hold_swaps 0
for {set pass 0} {$pass < 8} {incr pass} {
  set changed 0
  foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavor] || ![dict exists $slower $flavor]
          || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || [dict exists $fixed_cells [get_full_name $cell]]
          || [string match clock_* [get_full_name $cell]] || [get_property $pin slack_max] < 30.0} {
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
report_stage swaps_after

set swaps [open reports/fill_swaps.txt w]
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
}
close $chooser
exec openroad -exit -no_init -threads 4 swap_chooser.tcl > logs/swap_chooser.log 2>@1

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
set swaps [open reports/fill_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
  lassign $line name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  incr count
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
puts "$count threshold voltage swaps"

# The blockages over the partitions only steered the top's own routers, so the final database keeps none. The
# wires are then judged against the partitions' own shapes, in their views and in the merged GDS.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# Decap cells placed after routing can break spacing to the wires, so the rows get plain fillers, of every
# threshold voltage flavor, since the cells beside a gap set the flavor that fits it.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db 5_5_fill.odb
