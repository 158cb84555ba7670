set step $::env(READBACK_STEP)
set build $::env(VIEW_BUILD)
set work $::env(READBACK_WORK)

proc fail {message} {
  puts "FAIL view read-back $::step: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

proc read_corner_libraries {corner} {
  if {![info exists ::env(LIB_FILES_$corner)]} {
    fail "LIB_FILES_$corner is not set"
  }
  # the kit's timing groups from output ports (STA 1212), silenced under each tool's own command
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  foreach file $::env(LIB_FILES_$corner) {
    read_liberty [need $file]
  }
}

# worst setup and hold slack at each port in ps, empty where no path is timed
proc write_port_slacks {name} {
  set out [open $name w]
  foreach port [lsort -dictionary -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    if {[get_property $port direction] ni {input output bidirect}} {
      continue
    }
    set slacks {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      lappend slacks [expr {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20 ? "" : [format %.1f $slack]}]
    }
    puts $out [join [list port [get_full_name $port] [get_property $port direction] {*}$slacks] \t]
  }
  puts $out [join [list worst [format %.1f [sta::worst_slack -max]] [format %.1f [sta::worst_slack -min]]] \t]
  close $out
}

switch $step {
  layout_pins {
    # pins of the top's own layout, from its block terms
    read_db [need $build/6_final.odb]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set out [open $work/layout_pins.tsv w]
    puts $out [join [list size [$die dx] [$die dy]] \t]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $out [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] \
            [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
            [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]] \t]
        }
      }
    }
    close $out
  }

  view_pins {
    # the LEF view as a macro in a stand-in chip, placed away from the chip's origin
    set level [expr {[info exists ::env(READBACK_LEVEL)] ? $::env(READBACK_LEVEL) : "lfib_top"}]
    read_lef [need $::env(TECH_LEF_FILE)]
    read_lef [need $build/abstract/$level.lef]
    set db [ord::get_db]
    set master [$db findMaster $level]
    if {$master eq "NULL"} {
      fail "$build/abstract/$level.lef has no macro $level"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set chip [odb::dbChip_create $db [$db getTech]]
    set block [odb::dbBlock_create $chip lfib_chip]
    $block setDieArea [odb::new_Rect 0 0 [expr {2 * $width}] [expr {2 * $height}]]
    set x [expr {$width / 2}]
    set y [expr {$height / 2}]
    set inst [odb::dbInst_create $block $master u_top]
    $inst setOrient R0
    $inst setOrigin $x $y
    $inst setPlacementStatus FIRM

    # shapes as the chip sees them, counted back from the instance's origin
    set out [open $work/view_pins.tsv w]
    puts $out [join [list size $width $height] \t]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        puts $out [join [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [$layer getName] \
          [expr {[$rect xMin] - $x}] [expr {[$rect yMin] - $y}] [expr {[$rect xMax] - $x}] [expr {[$rect yMax] - $y}]] \t]
      }
    }
    close $out
  }

  view_timing {
    # the Liberty view in a wrapper, with the top's constraints at the wrapper's ports
    set corner $::env(CORNER)
    read_corner_libraries $corner
    read_liberty [need $build/abstract/lfib_top_[string tolower $corner].lib]
    read_verilog [need $work/lfib_chip.v]
    if {![link_design lfib_chip]} {
      fail "the wrapper does not link against the view"
    }
    set channel [open [need $build/abstract/lfib_top_[string tolower $corner].clock]]
    set register_latency {}
    foreach line [split [string trim [read $channel]] \n] {
      if {![regexp {^(\w+) ([-0-9.]+)$} [string trim $line] -> clock latency]} {
        fail "cannot parse the .clock view: $line"
      }
      dict set register_latency $clock $latency
    }
    close $channel
    if {![dict exists $register_latency clk]} {
      fail "the .clock view gives no latency of clk"
    }

    # budgets as the clock tree is built
    # The sign-off helper counts a budget from the register nearest the mean clock arrival, which through the view
    # is the model's clk pin, while the top's registers lie the .clock figure beyond that pin. A clock that the
    # .clock view names therefore gets a virtual twin, with the same uncertainty, that arrives that much after the
    # pin, and its budgets refer to the twin. hclk reaches no register of the top's own, so its budgets count from
    # its edge at the port, as in sign-off.
    set ::clock_tree_built 1
    set uncertainties {}
    rename set_clock_uncertainty set_clock_uncertainty_sdc
    proc set_clock_uncertainty {args} {
      lappend ::uncertainties $args
      uplevel 1 [list set_clock_uncertainty_sdc {*}$args]
    }
    proc budget_reference {clock} {
      if {![dict exists $::register_latency $clock]} {
        return [list -clock $clock]
      }
      set twin ${clock}_registers
      if {[sta::find_clock $twin] eq "NULL"} {
        set pin_arrival [mean_clock_arrival $clock]
        create_clock -name $twin -period [get_property [get_clocks $clock] period]
        set_clock_latency -source [expr {$pin_arrival + [dict get $::register_latency $clock]}] [get_clocks $twin]
        foreach call $::uncertainties {
          if {$clock in [lmap object [lindex $call end] {get_name $object}]} {
            set_clock_uncertainty_sdc {*}[lrange $call 0 end-1] [get_clocks $twin]
          }
        }
        puts [format "reference %s: budgets on %s count from %.1f ps, the model's pin at %.1f ps and the .clock figure %.1f ps" \
          $::corner $clock [expr {$pin_arrival + [dict get $::register_latency $clock]}] $pin_arrival \
          [dict get $::register_latency $clock]]
      }
      return [list -clock $twin]
    }
    rename source source_file
    proc source {args} {
      uplevel 1 [list source_file {*}$args]
      if {[info procs ::at_mean_arrival] ne ""} {
        rename ::at_mean_arrival {}
        interp alias {} ::at_mean_arrival {} budget_reference
        set ::helper_sourced 1
      }
    }
    if {[catch {read_sdc [need $::env(READBACK_SDC)]} message]} {
      fail "$::env(READBACK_SDC): $message"
    }
    if {![info exists ::helper_sourced]} {
      fail "the constraints did not source the sign-off helper"
    }
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
    write_port_slacks $work/view_timing_$corner.tsv
  }

  layout_timing {
    # the top's final layout as sign-off times it
    set corner $::env(CORNER)
    read_db [need $build/6_final.odb]
    read_corner_libraries $corner
    foreach level {lfib_lane lfib_update} {
      read_liberty [need $::env(VIEW_PARTITIONS)/$level/abstract/${level}_[string tolower $corner].lib]
    }
    read_spef [need $build/6_final_$corner.spef]
    set ::clock_tree_built 1
    if {[catch {read_sdc [need $::env(READBACK_SDC)]} message]} {
      fail "$::env(READBACK_SDC): $message"
    }
    write_port_slacks $work/layout_timing_$corner.tsv
  }

  default {
    fail "unknown step"
  }
}
exit 0
