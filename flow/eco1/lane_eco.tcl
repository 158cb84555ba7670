source $::env(FLOW_SCRIPTS)/corners.tcl

# start: the routed lane of release 1.0
set start $::env(START_BUILD)
read_corners $start/6_final
foreach corner {slow fast} {
  read_spef -corner $corner $start/6_final.spef
}
read_built_constraints
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
report_stage eco_start

# Register names keep the bus index escaped, as the netlist writes it.
proc register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no register $name"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "ECO: [$inst getName] drives no net"
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# every cell's master, place and connections at the start
proc signature {inst} {
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend connections [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $connections]
}
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set before [$inst getName] [signature $inst]
  }
}
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

# the registers of the change
set push [register {push_r7$_DFF_P_}]
set push_net [output_net $push]
set tunnel {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend tunnel [output_net [register "tunnel_label_r7\\\[$bit\\\]\$_DFF_P_"]]
}
set targets [list [register {push_r8$_DFF_P_}]]
for {set bit 0} {$bit < 20} {incr bit} {
  lappend targets [register "label_r8\\\[$bit\\\]\$_DFF_P_"]
}
# The flops give QN only, so push_net and the tunnel nets carry the inverted values.
puts "ECO: push_r7 drives [$push_net getName], tunnel_label_r7 drives [lmap net $tunnel {$net getName}]"

# push_r7 and the buffers that copy it
set push_tree [dict create [$push_net getName] $push_net]
set queue [list $push_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set copy [output_net $inst]
      dict set push_tree [$copy getName] $copy
      lappend queue $copy
    }
  }
}

# inputs in the D cones of label_r8 and push_r8 that read push_r7 or a copy of it
set select_pins {}
proc walk {net depth} {
  if {$depth > 8} {
    error "ECO: the cone of [$net getName] is deeper than expected"
  }
  set source [driver $net]
  if {$source eq "NULL"} {
    return
  }
  set inst [$source getInst]
  if {[is_register $inst] || [dict exists $::push_tree [$net getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set input [$iterm getNet]
    if {[dict exists $::push_tree [$input getName]]} {
      dict set ::select_pins [iterm_name $iterm] $iterm
    } else {
      walk $input [expr {$depth + 1}]
    }
  }
}
foreach inst $targets {
  walk [[$inst findITerm D] getNet] 0
}
puts "ECO: [dict size $select_pins] inputs in the cones read push_r7"

# A copy whose every load lies in the cones moves as a whole, by its buffer's input; other loads stay on push_r7,
# such as the scan input of the next register in the chain.
proc in_cone {net} {
  foreach iterm [loads $net] {
    if {[dict exists $::select_pins [iterm_name $iterm]]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [in_cone [output_net $inst]]} {
      continue
    }
    return 0
  }
  return 1
}
proc moved_pins {net} {
  set moved {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[dict exists $::select_pins [iterm_name $iterm]]} {
      lappend moved $iterm
    } elseif {[is_buffer $inst]} {
      if {[in_cone [output_net $inst]]} {
        lappend moved $iterm
      } else {
        lappend moved {*}[moved_pins [output_net $inst]]
      }
    }
  }
  return $moved
}
set moved [moved_pins $push_net]
set kept [lmap iterm [loads $push_net] {expr {[lsearch -exact $moved $iterm] < 0 ? [iterm_name $iterm] : [continue]}}]
puts "ECO: [llength $moved] pins move to the new select: [lmap iterm $moved {iterm_name $iterm}]"
puts "ECO: pins left on push_r7: $kept"

# the implicit null compare and the new select, push_n | (tunnel == 3) in the flops' inverted terms
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
remove_fillers
global_route -start_incremental

proc add_cell {master name pins} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] eco1_$name]
  foreach {pin net} $pins {
    [$cell findITerm $pin] connect $net
  }
  lappend ::new_cells $cell
  return $cell
}
proc add_net {name} {
  set net [odb::dbNet_create $::block eco1_net_$name]
  $net setSigType SIGNAL
  lappend ::new_nets $net
  return $net
}
set new_cells {}
set new_nets {}
lassign [lrange $tunnel 0 1] bit0 bit1
set low [add_net implicit_null_low]
set groups {}
foreach name {high upper middle lower} {
  lappend groups [add_net implicit_null_$name]
}
set match [add_net implicit_null]
set select [add_net push_select]
add_cell NOR2xp33_ASAP7_75t_R implicit_null_low [list A $bit1 B $bit0 Y $low]
add_cell AND5x1_ASAP7_75t_R implicit_null_high \
  [list A [lindex $tunnel 19] B [lindex $tunnel 18] C [lindex $tunnel 17] D [lindex $tunnel 16] E [lindex $tunnel 15] Y [lindex $groups 0]]
add_cell AND5x1_ASAP7_75t_R implicit_null_upper \
  [list A [lindex $tunnel 14] B [lindex $tunnel 13] C [lindex $tunnel 12] D [lindex $tunnel 11] E [lindex $tunnel 10] Y [lindex $groups 1]]
add_cell AND5x1_ASAP7_75t_R implicit_null_middle \
  [list A [lindex $tunnel 9] B [lindex $tunnel 8] C [lindex $tunnel 7] D [lindex $tunnel 6] E [lindex $tunnel 5] Y [lindex $groups 2]]
add_cell AND4x1_ASAP7_75t_R implicit_null_lower \
  [list A [lindex $tunnel 4] B [lindex $tunnel 3] C [lindex $tunnel 2] D $low Y [lindex $groups 3]]
add_cell AND4x1_ASAP7_75t_R implicit_null \
  [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $groups 3] Y $match]
add_cell OR2x2_ASAP7_75t_R push_select [list A $push_net B $match Y $select]
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $select
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Each new cell is placed at the mean of the existing pins that it connects to, and a cell with none at the mean
# of its new neighbours, then legalized into free sites with every other cell locked.
proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set chosen {}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach cell $new_cells {
    set points {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $cell} {
          continue
        }
        if {[lsearch -exact $new_cells $inst] < 0} {
          lappend points [pin_center $other]
        } elseif {[dict exists $chosen [$inst getName]]} {
          lappend points [dict get $chosen [$inst getName]]
        }
      }
    }
    if {[llength $points]} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      dict set chosen [$cell getName] [list [expr {round($x)}] [expr {round($y)}]]
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach cell $new_cells {
  lassign [dict get $chosen [$cell getName]] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The stage stops when a new cell landed more than 10 um from where it was placed, since it would then stand away
# from the pins that it serves, or when a cell of the start moved.
set displacement 10.0
set far {}
set placed [open reports/eco_cells.txt w]
foreach cell $new_cells {
  lassign [dict get $chosen [$cell getName]] x y
  lassign [$cell getLocation] new_x new_y
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($units)}]
  puts $placed [format "%-32s %-22s at %.3f %.3f, %.2f um from its chosen place" [$cell getName] \
    [[$cell getMaster] getName] [expr {$new_x / double($units)}] [expr {$new_y / double($units)}] $distance]
  if {$distance > $displacement} {
    lappend far [format "%s %.1f um" [$cell getName] $distance]
  }
}
close $placed
if {[llength $far]} {
  error "ECO: new cells legalized more than $displacement um from their chosen places: $far"
}
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] ne [lrange [signature $inst] 0 2]} {
    lappend moved_cells $name
  }
}
if {[llength $moved_cells]} {
  error "ECO: cells of the start moved or changed master: [lrange $moved_cells 0 9]"
}

# nets to route again: the new ones and those whose pins changed
set touched {}
foreach net $new_nets {
  dict set touched [$net getName] $net
}
foreach net [concat [list $push_net] $tunnel] {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again: [dict keys $touched]"
global_route -end_incremental -congestion_report_file reports/congestion_eco.rpt

set unguided {}
dict for {name net} $touched {
  if {[llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "ECO: nets to route again have no route guides: $unguided"
}

# The detailed route runs in a session of its own, in which every other net's wires are held as obstructions, so
# that the router can neither move nor rip up a wire of the start (lane_route.py). It reads this database as DEF,
# with the guides of the nets to route, the nets that had wires at the start and the core area.
write_guides 5_3_eco.guide
write_def 5_3_eco_unrouted.def
set core [$block getCoreArea]
set channel [open 5_3_eco_core.txt w]
puts $channel [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
close $channel
set channel [open 5_3_eco_nets.txt w]
puts $channel [join [dict keys $touched] "\n"]
close $channel
set channel [open 5_3_eco_wired.txt w]
puts $channel [join [dict keys $wired] "\n"]
close $channel
