set root [file normalize [file join [file dirname [info script]] ..]]
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$root/build/flow"}]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$build/flat"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corners {SS TT FF}
set instances {lfib_lane {u_lane0 u_lane1 u_lane2 u_lane3} lfib_update {u_update}}

proc fail {message} {
  puts "FAIL flat timing $::mode: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "$path does not exist"
  }
  return $path
}

# port budgets of a partition as its own SDC sets them
# The SDC is evaluated in a scratch interpreter in which only the port delays and port queries do anything.
proc port_budgets {sdc} {
  set scratch [interp create]
  interp eval $scratch {
    set budgets {}
    # An unbraced bus pattern such as scan_in[*] reaches here as a command, and stands for itself.
    proc unknown {args} {
      if {[llength $args] == 1 && [regexp {^(\*|\d+)$} [lindex $args 0]]} {
        return "\[[lindex $args 0]\]"
      }
    }
    proc source {args} {}
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc get_ports {args} { return [lindex $args end] }
    proc record {direction args} {
      global budgets
      set side ""
      set value ""
      set ports ""
      while {[llength $args]} {
        set args [lassign $args word]
        switch -- $word {
          -max - -min { set side [string range $word 1 end] }
          -clock - -reference_pin { set args [lrange $args 1 end] }
          default {
            if {$value eq ""} { set value $word } else { set ports $word }
          }
        }
      }
      # Brackets in an SDC port pattern are literal, as in a bus bit.
      foreach pattern $ports {
        dict set budgets [string map {[ \\[ ] \\]} $pattern] $direction $side $value
      }
    }
    proc set_input_delay {args} { record input {*}$args }
    proc set_output_delay {args} { record output {*}$args }
  }
  interp eval $scratch [read [set channel [open $sdc]]]
  close $channel
  set budgets [interp eval $scratch {set budgets}]
  interp delete $scratch
  return $budgets
}

# worst slack of the leaf pins on the far side of a partition port: its loads inside for an input, its driver inside for an output
proc port_slack {instance port direction min_max} {
  set pin [get_pins -quiet $instance/$port]
  if {$pin eq ""} {
    fail "$instance has no pin $port"
  }
  set worst ""
  foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $instance/$port]] {
    set name [get_full_name $leaf]
    if {![string match $instance/* $name] || [llength [split [string range $name [string length $instance/] end] /]] < 2} {
      continue
    }
    if {($direction eq "input") != ([get_property $leaf direction] eq "input")} {
      continue
    }
    set slack [get_property $leaf slack_$min_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

file mkdir $out

# libraries
define_corners {*}$corners
foreach corner $corners {
  if {![info exists ::env(LIB_FILES_$corner)]} {
    fail "LIB_FILES_$corner is not set"
  }
  foreach file $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner [need $file]
  }
}

# netlists of every level
foreach level {lfib_lane lfib_update lfib_top} {
  read_verilog [need $build/$level/6_final.v]
}
if {![link_design lfib_top]} {
  fail "lfib_top does not link"
}

# parasitics, the partitions' once for each copy
# This OpenSTA keeps only the SPEF that read_spef read last, so the top's SPEF and each partition copy's are first
# merged into one SPEF of the flat design, whose every driver must then be annotated. The kit has one set of
# extraction rules, so a partition's one SPEF serves every corner.
foreach corner $corners {
  set copies {}
  dict for {level instances_of_level} $instances {
    foreach instance $instances_of_level {
      lappend copies $instance=[need $build/$level/6_final.spef]
    }
  }
  set flat_spef $out/flat_$corner.spef
  if {[catch {exec python3 $root/scripts/flat_spef.py [need $build/lfib_top/6_final_$corner.spef] {*}$copies \
      --output $flat_spef} message]} {
    fail "merging the SPEF at $corner: $message"
  }
  puts $message
  read_spef -corner $corner $flat_spef
}
sta::with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found 0 unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  fail "not every driver has parasitics: $annotation"
}

# constraints of the mode, as sign-off reads them
set ::clock_tree_built 1
set sdc [expr {$mode eq "func" ? "$root/constraints/lfib_top.sdc" : "$root/constraints/lfib_top_shift.sdc"}]
if {[catch {read_sdc [need $sdc]} message]} {
  fail "$sdc: $message"
}

# The clock crossings inside a partition keep the exceptions that its own constraints give them, since the top's
# constraints leave those crossings to the partitions.
set suffix [expr {$mode eq "func" ? "" : "_shift"}]
set crossings 0
foreach level [dict keys $instances] {
  set channel [open [need $root/constraints/$level$suffix.sdc]]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_(max_delay|false_path) .*-from \[get_clocks \w+\] -to \[get_clocks \w+\]$} $line]} {
      if {[catch {eval $line} message]} {
        fail "$level$suffix.sdc: $line: $message"
      }
      incr crossings
    }
  }
  close $channel
}
if {$crossings == 0} {
  fail "no clock crossing exception found in the partitions' constraints"
}
puts "$crossings clock crossing exceptions taken from the partitions' constraints"

# slack by corner
set report [open $out/flat_$mode.txt w]
set negative 0
foreach corner $corners {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  if {$setup eq "" || $hold eq ""} {
    fail "no slack at $corner"
  }
  set line [format "%-5s %-2s worst setup %8.1f ps, tns %9.1f ps, worst hold %8.1f ps, tns %9.1f ps" $mode $corner \
    $setup [sta::total_negative_slack -max -corner $corner] $hold [sta::total_negative_slack -min -corner $corner]]
  puts $report $line
  puts $line
  if {$setup < 0 || $hold < 0} {
    incr negative
  }
}

# partition ports, the worst copy of each
puts $report ""
puts $report [format "%-12s %-16s %-6s %10s %10s %-8s %10s %10s %-8s" partition port dir "max ps" "setup ps" copy "min ps" "hold ps" copy]
dict for {level copies} $instances {
  set budgets [port_budgets [need $root/constraints/$level.sdc]]
  set rows {}
  foreach instance $copies {
    foreach pin [get_pins $instance/*] {
      set port [string range [get_full_name $pin] [string length $instance/] end]
      set direction [get_property $pin direction]
      regsub {\[\d+\]$} $port {} bus
      set budget_max ""
      set budget_min ""
      dict for {pattern entry} $budgets {
        if {[string match $pattern $port] && [dict exists $entry $direction]} {
          set side [dict get $entry $direction]
          if {[dict exists $side max]} { set budget_max [dict get $side max] }
          if {[dict exists $side min]} { set budget_min [dict get $side min] }
        }
      }
      if {$budget_max eq "" && $budget_min eq ""} {
        continue
      }
      foreach {min_max key} {max setup min hold} {
        set slack [port_slack $instance $port $direction $min_max]
        if {$slack eq ""} {
          continue
        }
        if {![dict exists $rows $bus $key] || $slack < [lindex [dict get $rows $bus $key] 0]} {
          dict set rows $bus $key [list $slack $instance]
        }
      }
      dict set rows $bus direction $direction
      dict set rows $bus budget [list $budget_max $budget_min]
    }
  }
  foreach bus [lsort -dictionary [dict keys $rows]] {
    set row [dict get $rows $bus]
    lassign [dict get $row budget] budget_max budget_min
    lassign [expr {[dict exists $row setup] ? [dict get $row setup] : {"" -}}] setup setup_copy
    lassign [expr {[dict exists $row hold] ? [dict get $row hold] : {"" -}}] hold hold_copy
    puts $report [format "%-12s %-16s %-6s %10s %10s %-8s %10s %10s %-8s" $level $bus [dict get $row direction] \
      $budget_max [expr {$setup eq "" ? "-" : [format %.1f $setup]}] $setup_copy \
      $budget_min [expr {$hold eq "" ? "-" : [format %.1f $hold]}] $hold_copy]
  }
}

# worst paths
puts $report ""
close $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end >> $out/flat_$mode.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end >> $out/flat_$mode.txt
report_checks -path_delay min_max -group_path_count 1 -digits 1 >> $out/flat_$mode.txt

if {$negative} {
  fail "negative slack at $negative corners, see $out/flat_$mode.txt"
}
puts "PASS flat timing $mode: no negative slack at $corners"
exit 0
