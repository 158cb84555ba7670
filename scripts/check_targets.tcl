set root $::env(FLOW_ROOT)
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$root/build/flow"}]
set levels [expr {[info exists ::env(CHECK_LEVELS)] ? $::env(CHECK_LEVELS) : {lfib_lane lfib_update lfib_top}}]
set passed 0
set failed 0

proc verdict {level item ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $level $item: $detail"
  } else {
    incr failed
    puts "FAIL $level $item: $detail"
  }
}

proc microns {block value} {
  return [format %.3f [expr {$value / double([$block getDbUnitsPerMicron])}]]
}

# a setting as the flow's makefiles give it
proc setting {file name} {
  set text [read [set channel [open $file]]]
  close $channel
  if {[regexp -line "^$name\\s*:?=\\s*(.*?)\\s*$" $text -> value] || [regexp "\\m$name=(\\S+)" $text -> value]} {
    return $value
  }
  error "$file sets no $name"
}

# a routing layer from a level's locked limits
proc limit_layer {level key} {
  set text [read [set channel [open $::root/signoff/$level.limits.toml]]]
  close $channel
  if {![regexp -line "^$key\\s*=\\s*\"(\\w+)\"" $text -> layer]} {
    error "signoff/$level.limits.toml has no $key"
  }
  return $layer
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      return [clock_source [$inst findITerm CLK]]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [clock_source $input]
        }
      }
    }
  }
  return ""
}

# the scan inputs and scan ports that a net reaches, through buffers and inverters
proc chain_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# targets of each level
set flow_settings $root/flow/flow.mk
set top_settings $root/flow/top/top.mk
set targets {
  lfib_lane {
    sides {south {clk scan_* req_*} north {res_*} west {rst_n bc_*}}
    chains {0 clk 1 clk}
  }
  lfib_update {
    sides {south {clk scan_*} west {hclk hresetn rst_n ahb_*} east {bc_*}}
    chains {0 clk 1 clk 2 hclk}
  }
  lfib_top {
    sides {south {req* clk rst_n scan_*} north {res*} west {ahb_* hclk hresetn hdr_in*} east {hdr_out*}}
    chains {11 clk 12 clk}
  }
}
set utilization_target 54.0
set utilization_tolerance 3.0
set channel_limit 12.0

# settings
set value [expr {100 * [setting $flow_settings START_UTILIZATION]}]
verdict flow start_utilization [expr {abs($value - $utilization_target) < 0.01}] "START_UTILIZATION gives $value %"
set value [setting $top_settings CHANNEL_WIDTH]
verdict flow channel_width [expr {$value <= $channel_limit}] "CHANNEL_WIDTH $value um, limit $channel_limit um"
foreach {file name} [list $flow_settings MACRO_HALO $top_settings PARTITION_HALO] {
  set value [setting $file $name]
  verdict flow [string tolower $name] [expr {$value > 0}] "$name $value um"
}
foreach level $levels {
  set file [expr {$level eq "lfib_top" ? $top_settings : $flow_settings}]
  set value [setting $file SCAN_CHAINS_$level]
  set wanted [dict values [dict get $targets $level chains]]
  verdict flow scan_chains_$level [expr {$value eq $wanted}] "SCAN_CHAINS_$level is '$value', the specification's '$wanted'"
}
# highest routing level that a routed net's wire reaches, its vias' upper layers included
set wire_decoder [odb::dbWireDecoder]
proc wire_top_level {wire} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set top 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      continue
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

foreach level $levels {
  set signal [limit_layer $level top_layer]
  set supply [limit_layer $level top_supply_layer]
  if {$level eq "lfib_top"} {
    set ok [expr {$signal eq "M7" && $supply eq "M9"}]
  } else {
    set ok [expr {$signal eq "M6" && $supply eq "M6"}]
  }
  verdict $level routing_limits $ok "signals to $signal, supply to $supply"
}

foreach level $levels {
  set placed_path [expr {[info exists ::env(CHECK_DB_$level)] ? $::env(CHECK_DB_$level) : "$build/$level/4_2_place_detail.odb"}]
  set start_path [expr {[info exists ::env(CHECK_START_DB_$level)] ? $::env(CHECK_START_DB_$level) : "$build/$level/2_floorplan.odb"}]
  if {![file exists $placed_path]} {
    verdict $level database 0 "$placed_path does not exist"
    continue
  }
  set block [open_block $placed_path]
  set die [$block getDieArea]
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } else {
      lappend cells $inst
    }
  }

  # placement
  set unplaced [lmap inst [$block getInsts] {expr {[$inst isPlaced] ? [continue] : [$inst getName]}}]
  verdict $level placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced instances [lrange $unplaced 0 4]"

  # utilization at the start
  if {$level ne "lfib_top"} {
    if {![file exists $start_path]} {
      verdict $level utilization 0 "$start_path does not exist"
    } else {
      set start [open_block $start_path]
      set used 0.0
      foreach inst [$start getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
      }
      set core [$start getCoreArea]
      set percent [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
      verdict $level utilization [expr {abs($percent - $utilization_target) <= $utilization_tolerance}] \
        [format "%.1f %% of the core at the floorplan, target %.0f +/- %.0f %%" $percent $utilization_target $utilization_tolerance]
    }
  }

  # keep-outs
  # Around every macro, the flow's halo holds no row, so that no cell can be legalized there.
  if {$level eq "lfib_top"} {
    set halo [setting $top_settings PARTITION_HALO]
  } else {
    set halo [setting $flow_settings MACRO_HALO]
  }
  set halo [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set intruders {}
  foreach macro $macros {
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set top [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
        lappend intruders "row [$row getName] at [$macro getName]"
      }
    }
  }
  verdict $level keepouts [expr {[llength $macros] > 0 && [llength $intruders] == 0}] \
    "[llength $macros] macros with a [microns $block $halo] um halo, [llength $intruders] rows inside one [lrange $intruders 0 3]"

  # pin sides
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted ""
    foreach {side patterns} [dict get $targets $level sides] {
      foreach pattern $patterns {
        if {$wanted eq "" && [string match $pattern $name]} {
          set wanted $side
        }
      }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$bterm getBPins]
    if {$wanted eq "" || [llength $pins] == 0} {
      lappend wrong "$name (no side or no pin)"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    switch $wanted {
      south { set ok [expr {[$box yMin] == [$die yMin]}] }
      north { set ok [expr {[$box yMax] == [$die yMax]}] }
      west { set ok [expr {[$box xMin] == [$die xMin]}] }
      east { set ok [expr {[$box xMax] == [$die xMax]}] }
    }
    # requests and results stand under and over their own lane
    if {$ok && $level eq "lfib_top" && [regexp {^(req|res)(\d)_} $name -> kind lane]} {
      set lane_box [[$block findInst u_lane$lane] getBBox]
      set ok [expr {[$box xMin] >= [$lane_box xMin] && [$box xMax] <= [$lane_box xMax]}]
    }
    if {!$ok} {
      lappend wrong "$name (not $wanted)"
    }
  }
  verdict $level pin_sides [expr {[llength $wrong] == 0}] "[llength [$block getBTerms]] ports, [llength $wrong] misplaced [lrange $wrong 0 4]"

  # macro orientation
  if {$level eq "lfib_top"} {
    set wrong [lmap macro $macros {expr {[$macro getOrient] eq "R0" ? [continue] : "[$macro getName] [$macro getOrient]"}}]
    verdict $level partition_orientation [expr {[llength $wrong] == 0}] \
      "[llength $macros] partitions, [llength $wrong] not upright, as the pin plan needs [lrange $wrong 0 3]"
  } else {
    # An SRAM beside the spine has its pins on the side toward the core's middle; one in the spine may face either way.
    set core [$block getCoreArea]
    set spine [expr {([$core xMin] + [$core xMax]) / 2}]
    set wrong {}
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$box xMin] < $spine && [$box xMax] > $spine} {
        continue
      }
      set sum 0
      set count 0
      foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$iterm getBBox]
        incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
        incr count
      }
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      set pins_east [expr {$sum / $count > $center}]
      set spine_east [expr {$spine > $center}]
      if {$pins_east != $spine_east} {
        lappend wrong "[$macro getName] [$macro getOrient]"
      }
    }
    verdict $level macro_orientation [expr {[llength $wrong] == 0}] \
      "[llength $macros] SRAMs, [llength $wrong] with pins away from the spine [lrange $wrong 0 3]"
  }

  # channels
  if {$level eq "lfib_top"} {
    set boxes [lsort -integer -index 0 [lmap macro $macros {set box [$macro getBBox]; list [$box xMin] [$box xMax] [$box yMin] [$box yMax]}]]
    set core [$block getCoreArea]
    set widths [list [expr {[lindex $boxes 0 0] - [$die xMin]}] [expr {[$die xMax] - [lindex $boxes end 1]}]]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      lappend widths [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]
    }
    foreach box $boxes {
      lappend widths [expr {[lindex $box 2] - [$die yMin]}] [expr {[$die yMax] - [lindex $box 3]}]
    }
    set widest [tcl::mathfunc::max {*}$widths]
    verdict $level channels [expr {$widest <= round($channel_limit * [$block getDbUnitsPerMicron])}] \
      "[llength $macros] partitions in a row, widest channel or margin [microns $block $widest] um, limit $channel_limit um"
  }

  # scan chains
  set flops {}
  set synchronizers {}
  foreach inst $cells {
    if {![regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp {(^|[/.])stage_first(\$|\[|$)} [$inst getName]]} {
      lappend synchronizers $inst
    } else {
      dict set flops $inst 0
    }
  }
  set problems {}
  set lengths {}
  dict for {chain clock} [dict get $targets $level chains] {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
      lappend problems "chain $chain has no ports"
      continue
    }
    set net [$input getNet]
    set length 0
    while {1} {
      set loads [chain_loads $net]
      if {[llength $loads] != 1} {
        lappend problems "chain $chain branches or breaks after $length flops"
        break
      }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load]} {
        if {$load ne $output} {
          lappend problems "chain $chain ends on [$load getName]"
        }
        break
      }
      set inst [$load getInst]
      if {$inst in $synchronizers} {
        lappend problems "chain $chain passes [$inst getName]"
      } elseif {![dict exists $flops $inst] || [dict get $flops $inst]} {
        lappend problems "chain $chain meets [$inst getName] twice or off the flop list"
        break
      } else {
        dict set flops $inst 1
      }
      set source [clock_source [$inst findITerm CLK]]
      if {$source ne $clock} {
        lappend problems "chain $chain on $clock holds [$inst getName] on $source"
      }
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    dict lappend lengths $clock $length
  }
  set off [lmap {inst on} $flops {expr {$on ? [continue] : [$inst getName]}}]
  if {[llength $off]} {
    lappend problems "[llength $off] flops on no chain [lrange $off 0 3]"
  }
  dict for {clock counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
      lappend problems "chains on $clock unbalanced: $counts"
    }
  }
  verdict $level scan_chains [expr {[llength $problems] == 0}] \
    [join [concat [list "[dict size $flops] flops, chain lengths $lengths, [llength $synchronizers] synchronizer first stages"] \
      [lrange $problems 0 4]] {; }]

  # the partitions' chains at the top
  if {$level eq "lfib_top"} {
    set wrong {}
    for {set chain 0} {$chain <= 10} {incr chain} {
      if {$chain < 8} {
        set instance u_lane[expr {$chain / 2}]
        set bit [expr {$chain % 2}]
      } else {
        set instance u_update
        set bit [expr {$chain - 8}]
      }
      foreach direction {scan_in scan_out} {
        set net [[$block findBTerm "$direction\[$chain\]"] getNet]
        set pin [[$block findInst $instance] findITerm "$direction\[$bit\]"]
        if {$net eq "NULL" || [$pin getNet] eq "NULL"} {
          lappend wrong "$direction\[$chain\]"
          continue
        }
        # port, hold and repair buffers may stand between the port and the partition pin
        set reached 0
        set nets [list $net]
        set seen {}
        while {[llength $nets] && !$reached} {
          set nets [lassign $nets current]
          if {[dict exists $seen $current]} {
            continue
          }
          dict set seen $current 1
          if {$current eq [$pin getNet]} {
            set reached 1
            break
          }
          foreach iterm [$current getITerms] {
            set buffer [$iterm getInst]
            if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
              continue
            }
            foreach other [$buffer getITerms] {
              if {[$other getNet] ne "NULL" && [$other getNet] ne $current && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                lappend nets [$other getNet]
              }
            }
          }
        }
        if {!$reached} {
          lappend wrong "$direction\[$chain\]"
        }
      }
    }
    verdict $level partition_chains [expr {[llength $wrong] == 0}] \
      "scan ports 0 to 10 reach the partition chains that the specification assigns, [llength $wrong] do not [lrange $wrong 0 3]"
  }

  # routing layers
  set signal_limit [[[$block getDataBase] getTech] findLayer [limit_layer $level top_layer]]
  set supply_limit [[[$block getDataBase] getTech] findLayer [limit_layer $level top_supply_layer]]
  set above {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [$signal_limit getRoutingLevel]} {
          lappend above [$bterm getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[wire_top_level [$net getWire]] > [$signal_limit getRoutingLevel]} {
      lappend above [$net getName]
    }
  }
  verdict $level signal_layers [expr {[llength $above] == 0}] \
    "signal pins and wires up to [$signal_limit getName], [llength $above] above [lrange $above 0 3]"

  set supply_layers {}
  set above {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend above "no $name net"
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        dict set supply_layers [$layer getName] 1
        if {[$layer getRoutingLevel] > [$supply_limit getRoutingLevel]} {
          lappend above "$name on [$layer getName]"
        }
      }
    }
    set pin_layers {}
    foreach pin [[$block findBTerm $name] getBPins] {
      foreach box [$pin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
    if {[dict keys $pin_layers] ne [list [$supply_limit getName]]} {
      lappend above "$name pins on [dict keys $pin_layers]"
    }
  }
  if {$level eq "lfib_top"} {
    foreach layer {M8 M9} {
      if {![dict exists $supply_layers $layer]} {
        lappend above "no straps on $layer"
      }
    }
  } elseif {![dict exists $supply_layers M6]} {
    lappend above "no straps on M6"
  }
  verdict $level supply_layers [expr {[llength $above] == 0}] \
    [join [concat [list "supply straps on [lsort [dict keys $supply_layers]], pins on [$supply_limit getName]"] \
      [lrange $above 0 3]] {; }]
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
