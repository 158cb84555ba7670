set root [file normalize [file join [file dirname [info script]] ..]]
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$root/build/flow"}]
set levels [expr {[info exists ::env(CHECK_LEVELS)] ? $::env(CHECK_LEVELS) : {lfib_lane lfib_update lfib_top}}]
set corners {SS TT FF}
set modes {func shift}

proc fail {message} {
  puts "FAIL clock slew: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "$path does not exist"
  }
  return $path
}

proc sdc_file {level mode} {
  set name [expr {$mode eq "func" ? "$level.sdc" : "${level}_shift.sdc"}]
  if {[info exists ::env(SDC_DIR)]} {
    return [need $::env(SDC_DIR)/$name]
  }
  return [need $::root/constraints/$name]
}

# clock path transition limits that an SDC sets, as {clock limit}
# The SDC is evaluated in a scratch interpreter in which only set_max_transition and clock queries do anything.
proc clock_path_limits {sdc} {
  set scratch [interp create]
  interp eval $scratch {
    set limits {}
    proc unknown {args} {}
    proc source {args} {}
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc get_clocks {args} { return [lindex $args end] }
    proc all_clocks {} { return * }
    proc set_max_transition {args} {
      global limits
      if {[lsearch -exact $args -clock_path] < 0} {
        return
      }
      set value ""
      set clocks ""
      foreach word $args {
        if {[string match -* $word]} {
          continue
        }
        if {$value eq ""} { set value $word } else { set clocks $word }
      }
      foreach clock $clocks {
        lappend limits $clock $value
      }
    }
  }
  if {[catch {interp eval $scratch [read [set channel [open $sdc]]]} message]} {
    close $channel
    fail "$sdc: $message"
  }
  close $channel
  set limits [interp eval $scratch {set limits}]
  interp delete $scratch
  return $limits
}

# one layout, mode and corner in a session of its own
if {[info exists ::env(SLEW_LEVEL)]} {
  set level $::env(SLEW_LEVEL)
  set mode $::env(SLEW_MODE)
  set corner $::env(SLEW_CORNER)
  read_db [need $build/$level/6_final.odb]
  source $::env(KIT)/liberty_suppressions.tcl
  set libraries $::env(LIB_FILES_$corner)
  if {$level eq "lfib_top"} {
    foreach partition {lfib_lane lfib_update} {
      lappend libraries $build/$partition/abstract/${partition}_[string tolower $corner].lib
    }
  }
  foreach file $libraries {
    read_liberty [need $file]
  }
  set spef [expr {$level eq "lfib_top" ? "$build/$level/6_final_$corner.spef" : "$build/$level/6_final.spef"}]
  read_spef [need $spef]
  set ::clock_tree_built 1
  read_sdc [sdc_file $level $mode]
  set over 0
  set judged 0
  set worst {}
  dict for {clock limit} [clock_path_limits [sdc_file $level $mode]] {
    set clocks [get_clocks -quiet $clock]
    if {$clocks eq ""} {
      fail "$level $mode: no clock $clock"
    }
    foreach pin [get_pins -hierarchical *] {
      if {![sta::is_clock $pin]} {
        continue
      }
      set slew [get_property $pin slew_max]
      incr judged
      if {$slew > $limit} {
        incr over
        lappend worst [list $slew [get_full_name $pin] $limit]
      }
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
    lassign $entry slew name limit
    puts [format "OVER %s %s %s %s %.1f ps, limit %s ps" $level $mode $corner $name $slew $limit]
  }
  if {$judged == 0} {
    fail "$level $mode $corner: no clock pin found"
  }
  puts "$level $mode $corner: $judged clock pins, $over over the limit"
  exit [expr {$over > 0}]
}

set limits {}
foreach level $levels {
  foreach mode $modes {
    set found [clock_path_limits [sdc_file $level $mode]]
    if {[llength $found]} {
      dict set limits $level $mode $found
    }
  }
}
if {![dict size $limits]} {
  puts "no SDC of [join $levels {, }] sets set_max_transition -clock_path, so there is no clock slew limit to check"
  exit 0
}

set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set failed 0
dict for {level by_mode} $limits {
  dict for {mode found} $by_mode {
    foreach corner $corners {
      set status [catch {exec env SLEW_LEVEL=$level SLEW_MODE=$mode SLEW_CORNER=$corner \
        openroad -exit -no_init -no_splash -threads $threads [info script] 2>@1} output]
      puts [join [lsearch -all -inline -regexp [split $output \n] {^(OVER|FAIL|lfib_)}] \n]
      if {$status} {
        incr failed
      }
    }
  }
}
if {$failed} {
  fail "$failed layouts, modes and corners over the limit or not judged"
}
puts "PASS clock slew: every clock pin within the SDC's limit"
