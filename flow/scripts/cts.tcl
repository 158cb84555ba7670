source $::env(FLOW_SCRIPTS)/corners.tcl

read_corners 4_2_place_detail
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, and the tree is built on M5 at 19.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would clock the SRAMs from a macro tree of their own, well ahead of the flops. Their clock pins
# come off the net for the build and go onto the nearest leaf of the register tree after it. An SRAM behind its own
# clock gate takes the gate with it: the gate's clock pin comes off instead, since the builder otherwise delays
# branches of the register tree to match the gate's empty subtree (34 delay buffers in a trial).
set srams {}
set gated_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] == 0} {
      set gate ""
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set gate [$driver getInst]
        }
      }
      if {$gate eq "" || [llength [$net getITerms]] != 2} {
        error "[$inst getName]: its clock net [$net getName] is neither the port's nor a clock gate's own"
      }
      dict set gated_srams $inst $gate
      set iterm [$gate findITerm CLK]
    }
    dict set srams $inst [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

clock_tree_synthesis -buf_list $::env(CLOCK_BUFFER) -root_buf $::env(CLOCK_BUFFER) -sink_clustering_enable -dont_use_dummy_load \
  -repair_clock_nets

# the root net of a clock cell, or nothing for a clock gate or a cell behind one
proc clock_root {inst} {
  if {[[$inst getMaster] isSequential]} {
    return ""
  }
  set net [[$inst findITerm A] getNet]
  if {[llength [$net getBTerms]] > 0} {
    return [$net getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [clock_root [$iterm getInst]]
    }
  }
  return ""
}

# leaf drivers of the free register trees, by root
set leaves {}
foreach net [get_nets -of_objects [all_registers -edge_triggered -clock_pins]] {
  set net [sta::sta_to_db_net $net]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set root [clock_root [$iterm getInst]]
      if {$root ne ""} {
        dict lappend leaves $root $iterm
      }
    }
  }
}
dict for {sram sink} $srams {
  lassign $sink iterm root
  if {![dict exists $leaves $root]} {
    error "the tree of $root has no leaf that drives a register"
  }
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  foreach leaf [dict get $leaves $root] {
    lassign [[$leaf getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  # A gate and the buffer behind it take about as long as a leaf buffer, so the gate hangs on the net ahead of the
  # leaf, and the SRAM is clocked about when the leaf's registers are. On the leaf itself it came some 32 ps later at
  # FF, and hold repair at the SRAM inputs ran out of buffers.
  set net [$nearest getNet]
  if {[dict exists $gated_srams $sram]} {
    set net [[[$nearest getInst] findITerm A] getNet]
  }
  $iterm connect $net
  puts [format "%s clocked from %s, %.1f um from the leaf %s of %s" [[$iterm getInst] getName] [$net getName] \
    [microns $best] [[$nearest getInst] getName] $root]
}

# A clock gate of the smallest size would drive the SRAM's clock pin, some 25 fF, with a 160 ps edge, so a tree
# buffer stands between them at the pin.
dict for {sram gate} $gated_srams {
  set pin [[$sram findITerm clk] getBBox]
  insert_buffer -buffer_cell $::env(CLOCK_BUFFER) -load_pins [get_pins [$sram getName]/clk] \
    -location [list [microns [$pin xMin]] [microns [$pin yMin]]] -buffer_name clock_macro_
}

detailed_placement
estimate_parasitics -placement

# timing against the built tree
read_built_constraints
report_clock_skew -setup > reports/clock_skew_cts.txt
report_clock_skew -hold >> reports/clock_skew_cts.txt
report_stage cts_before_repair

# setup and hold repair
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts

write_db 4_3_cts.odb
