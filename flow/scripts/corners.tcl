source $::env(FLOW_SCRIPTS)/load.tcl

# a stage database with the slow and the fast corner, for repair after the tree
proc read_corners {name} {
  read_db $name.odb
  define_corners slow fast
  source $::env(KIT)/liberty_suppressions.tcl
  foreach corner {slow fast} kit_corner {SS FF} {
    foreach file $::env(LIB_FILES_$kit_corner) {
      read_liberty -corner $corner $file
    }
  }
  source $::env(KIT)/setRC.tcl
}

# constraints as the tree now stands
# The port budgets count from the mean clock arrival once the tree is built. Repair also sees the shift paths, so
# scan_en is released from its case analysis.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
}

# slack, area and cell mix of a stage
proc report_stage {name} {
  set report [open reports/$name.txt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  set cells 0
  set area 0.0
  set flavors {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
    }
  }
  puts $report [format "cells %d, cell area %.1f um2" $cells $area]
  dict for {flavor count} $flavors {
    puts $report [format "flavor %s: %d cells, %.1f %%" $flavor $count [expr {100.0 * $count / $cells}]]
  }
  close $report
  puts [exec cat reports/$name.txt]
}
