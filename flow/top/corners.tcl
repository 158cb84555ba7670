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
