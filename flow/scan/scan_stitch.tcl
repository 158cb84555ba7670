set block [ord::get_db_block]
set chain_clocks $::env(SCAN_CHAINS)
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set stripe [expr {round(([info exists ::env(SCAN_STRIPE)] ? $::env(SCAN_STRIPE) : 10.0) * [$block getDbUnitsPerMicron])}]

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

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed, so it cannot be stitched by location"
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  dict lappend domains $clock $inst
}

dict for {clock insts} $domains {
  if {$clock ni $chain_clocks} {
    error "[llength $insts] scan flops on $clock, which has no chain"
  }
}

# order by location
# Flops are swept in stripes across the long side of their spread, alternating direction from stripe to stripe.
proc stripe_order {insts stripe} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set along_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach inst $insts x $xs y $ys {
    if {$along_x} {
      set band [expr {$x / $stripe}]
      set position [expr {$band % 2 ? -$y : $y}]
    } else {
      set band [expr {$y / $stripe}]
      set position [expr {$band % 2 ? -$x : $x}]
    }
    lappend keyed [list $band $position $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# cut each domain into chains of equal length
set chains {}
dict for {clock insts} $domains {
  set indices [lsearch -all $chain_clocks $clock]
  set ordered [stripe_order $insts $stripe]
  set count [llength $indices]
  set total [llength $ordered]
  set start 0
  set k 0
  foreach index $indices {
    set length [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
    dict set chains [expr {$first_chain + $index}] [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    incr k
  }
}

# remove a tie or buffer that drives nothing any more
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# connect each chain from its scan_in port to its scan_out port
# SDFH has only an inverted output, so every second flop holds the shifted data inverted.
set scan_enable_net [[$block findBTerm scan_en] getNet]
dict for {chain insts} $chains {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    error "chain $chain has no scan_in or scan_out port"
  }

  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $input_net
  }

  set previous_net $input_net
  foreach inst $insts {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous_net
    [$inst findITerm SE] connect $scan_enable_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous_net
    }
  }

  # the port was tied low until now
  set tied_net [$output_port getNet]
  if {$tied_net ne "NULL"} {
    $output_port disconnect
    remove_unloaded $tied_net
  }
  $output_port connect $previous_net

  puts "scan chain $chain: [llength $insts] flops on [lindex $chain_clocks [expr {$chain - $first_chain}]]"
}
