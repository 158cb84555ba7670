# a stage's database with the slow and the fast views, each on a corner of its own
proc read_corners {name} {
  read_db $name.odb
  define_corners SS FF
  source $::env(KIT)/liberty_suppressions.tcl
  foreach corner {SS FF} {
    foreach file $::env(LIB_FILES_$corner) {
      read_liberty -corner $corner $file
    }
  }
  source $::env(KIT)/setRC.tcl
}

# constraints once the tree is built, so that port budgets count from the registers' mean arrival
# Repair also sees the shift paths of the top's chains, so scan_en is released from its case analysis.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
}

# worst slack at both corners, into the log and a report
proc report_stage {name} {
  set report [open reports/$name.txt w]
  foreach corner {SS FF} {
    puts $report [format "%s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  close $report
  puts [exec cat reports/$name.txt]
}

# mean clock latency of a partition's registers at a corner, from the figure that its flow writes beside its view
proc view_insertion {master corner} {
  foreach file $::env(LIB_FILES_$corner) {
    if {[file tail $file] ne "${master}_[string tolower $corner].lib"} {
      continue
    }
    set name [file rootname $file].clock
    set text [read [set channel [open $name]]]
    close $channel
    if {![regexp {^clk ([0-9.]+)\s*$} $text -> value]} {
      error "$name has no clock latency of clk"
    }
    return $value
  }
  error "no view of $master at $corner"
}

# clock arrival at a pin at a corner, midway between early and late, as the port budgets count it
proc pin_clock_arrival {name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

# A fence keeps every other cell out when cells are legalized, so each new cell that the tree builder or repair put
# inside a fence joins it, where it would otherwise be pushed above or below, away from the cells it serves.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    if {[$group getRegion] ne "NULL"} {
      lappend fences $group [lindex [[$group getRegion] getBoundaries] 0]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach {group box} $fences {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "$joined new cells joined a fence"
}

# The tree's buffers stay where the builder and the balancing left them, since legalizing repair cells around them
# would otherwise move them off their sinks and undo the balance.
proc lock_clock_tree {} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm clk] getNet]]
  set locked 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      if {![$inst isFixed]} {
        $inst setPlacementStatus FIRM
        incr locked
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  puts "$locked clock tree cells locked in place"
}

# The repeaters and port buffers of the repeater plan must still stand where the placement stage put them, beside
# no partition, and are fixed there. Repair may resize them, so they are released for each legalization.
proc crossing_driver_names {} {
  set names {}
  set channel [open reports/repeaters.txt]
  foreach line [split [read $channel] \n] {
    if {[llength $line] >= 6} {
      lappend names [lindex $line 0]
    }
  }
  close $channel
  return $names
}
proc release_crossing_drivers {} {
  set block [ord::get_db_block]
  foreach name [crossing_driver_names] {
    [$block findInst $name] setPlacementStatus PLACED
  }
}
proc check_crossing_drivers {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set partition_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partition_boxes [$inst getBBox]
    }
  }
  set channel [open reports/repeaters.txt]
  set count 0
  foreach line [split [read $channel] \n] {
    if {[llength $line] < 6} {
      continue
    }
    lassign $line name cell - - x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "crossing driver $name is gone"
    }
    set box [$inst getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($center_x - $x) + abs($center_y - $y) > $limit} {
      error [format "crossing driver %s stands at %.2f %.2f, more than %.1f um from its place %.2f %.2f" \
        $name $center_x $center_y $limit $x $y]
    }
    foreach partition $partition_boxes {
      if {[$box xMax] > [$partition xMin] && [$box xMin] < [$partition xMax] && [$box yMax] > [$partition yMin]
          && [$box yMin] < [$partition yMax]} {
        error "crossing driver $name stands over a partition"
      }
    }
    $inst setPlacementStatus FIRM
    incr count
  }
  close $channel
  puts "$count crossing drivers in place"
}

# hold margin toward the partitions
# The partitions' views carry minimum delays from clk to their outputs about 20 ps longer than their netlists do
# (run r17: u_update bc_data[33] met hold by 17.2 ps in the top's own timing and missed by 6.8 ps flat, 24.0
# ps apart, 20.0 ps of it in the view's arc), so the top's registers that capture a partition output are repaired
# with that much more hold uncertainty than the constraints' 8 ps. It is a repair margin only, and sign-off times
# the constraints as written.
proc set_partition_hold_margin {uncertainty} {
  set block [ord::get_db_block]
  set queue {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  set seen {}
  set clock_pins {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL"} {
        lappend clock_pins [sta::find_pin [$inst getName]/CLK]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  set_clock_uncertainty -hold $uncertainty $clock_pins
  puts "[llength $clock_pins] registers capture a partition output: hold uncertainty $uncertainty ps"
}

# Hold buffers stand beside the pins that they delay, never ahead of a wire that crosses a partition. Repair puts
# a header input's delay between the port and its port buffer, so a chain of new buffers that feeds a driver of the
# repeater plan is moved behind that driver, ahead of its loads. Then each buffer that repair added since the list
# of cells was taken moves to the middle of its loads, where they share a gap.
proc place_hold_buffers {known} {
  set block [ord::get_db_block]
  set behind 0
  foreach name [crossing_driver_names] {
    set driver [$block findInst $name]
    set input [$driver findITerm A]
    set chain {}
    set net [$input getNet]
    while {1} {
      set source ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source eq "" || [dict exists $known [$source getName]] || ![regexp {^BUF} [[$source getMaster] getName]]
          || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        break
      }
      set chain [linsert $chain 0 $source]
      set net [[$source findITerm A] getNet]
    }
    if {![llength $chain]} {
      continue
    }
    # port side: the driver takes the chain's input net; load side: the chain takes the driver's loads
    set first [[lindex $chain 0] findITerm A]
    set last_net [[[lindex $chain end] findITerm Y] getNet]
    set output_net [[$driver findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    $input disconnect
    $input connect [$first getNet]
    $first disconnect
    $first connect $output_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $last_net
    }
    incr behind [llength $chain]
  }
  puts "$behind hold buffers moved behind a crossing driver"

  # A chain of buffers follows its last one to the loads, one buffer more with each pass.
  set spread [expr {round(20 * [$block getDbUnitsPerMicron])}]
  for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
      if {[dict exists $known [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set box [$iterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {![llength $xs] || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $spread} {
        continue
      }
      set master [$inst getMaster]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
      if {[list $x $y] ne [$inst getLocation]} {
        $inst setLocation $x $y
        incr moved
      }
    }
    if {$moved == 0} {
      break
    }
  }
  puts "hold buffers beside their loads after [expr {$pass + 1}] passes"
}

proc cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}
