source $::env(FLOW_SCRIPTS)/load.tcl

read_lef $::env(TECH_LEF_FILE)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(SRAM_LEF_FILES)] {
  read_lef $lef
}
read_libraries SS
read_verilog 1_synth.v
link_design $::env(LEVEL)
set block [ord::get_db_block]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# SRAMs by table, banks in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend ordered [dict get $found $name]
  }
  return $ordered
}
set descriptor_banks [macros_of fakeram7_256x32]
set member_banks [macros_of fakeram_256x64]
set range_banks [macros_of fakeram7_256x34]
if {[llength $descriptor_banks] != 4 || [llength $member_banks] != 4 || [llength $range_banks] != 1} {
  error "expected 4 descriptor, 4 member and 1 range SRAM"
}

# outline
# A column holds four SRAMs 0.24 um apart, which continues their M4 supply stripes at the stripes' own 0.384 um pitch.
set macro_gap 0.24
set row_height 0.27
set margin $::env(CORE_MARGIN)
set macro_height [microns [[[lindex $member_banks 0] getMaster] getHeight]]
set column_height [expr {4 * $macro_height + 3 * $macro_gap}]
set rows [expr {int(ceil($column_height / $row_height - 1e-6))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]

# Width from the starting utilization of cells, taps and SRAMs; the tap estimate counts two end caps and a tap every 25 um in each row.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
set core_width [expr {($cell_area + $macro_area) / $::env(START_UTILIZATION) / $core_height}]
set tap_estimate [expr {$rows * (2 + $core_width / 25.0) * $tap_area}]
set core_width [expr {($cell_area + $macro_area + $tap_estimate) / $::env(START_UTILIZATION) / $core_height}]
set die_width [expr {round(($core_width + 2 * $margin) / 0.432) * 0.432}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$margin + $core_height}]]
source $::env(KIT)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# SRAM columns
# Both columns stand flush with the core edges, descriptor banks south and member banks north. Pins face the spine,
# so the west column is mirrored.
set west_column [list {*}[lrange $descriptor_banks 0 1] {*}[lrange $member_banks 0 1]]
set east_column [list {*}[lrange $descriptor_banks 2 3] {*}[lrange $member_banks 2 3]]
set y $core_bottom
foreach west $west_column east $east_column {
  set east_width [microns [[$east getMaster] getWidth]]
  place_macro -macro_name [$west getName] -location [list $core_left $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$core_right - $east_width}] $y] -orientation R0
  set y [expr {$y + $macro_height + $macro_gap}]
}

# range SRAM
# It stands at the north end of the spine, midway between the member columns, so that both columns keep their
# pin channels. Its own pins face west.
set range_bank [lindex $range_banks 0]
set range_width [microns [[$range_bank getMaster] getWidth]]
set spine_left [expr {$core_left + [microns [[[lindex $member_banks 0] getMaster] getWidth]]}]
set spine_right [expr {$core_right - [microns [[[lindex $member_banks 2] getMaster] getWidth]]}]
set range_x [expr {round(($spine_left + $spine_right - $range_width) / 2 / 0.054) * 0.054}]
set range_y [expr {floor(($core_top - $macro_height) / 0.048) * 0.048}]
place_macro -macro_name [$range_bank getName] -location [list $range_x $range_y] -orientation R0

# macro checks
# Every SRAM must lie in the core, overlap no other, and stand on the M4 track pitch so that its pins meet tracks.
set macros [concat $descriptor_banks $member_banks $range_banks]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box yMin] % 48 != 0} {
    error "[$inst getName] is off the M4 track pitch"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
}

lassign [band] band_low band_high

# place a run of pins along an edge, in list order, skipping the spans given
proc place_pin_run {names edge layer start step skip} {
  set die [[ord::get_db_block] getDieArea]
  set position $start
  foreach name $names {
    while {1} {
      set clear 1
      foreach span $skip {
        if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
          set clear 0
        }
      }
      if {$clear} {
        break
      }
      set position [expr {$position + $step}]
    }
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position [microns [$die yMax]]] }
      west { set location [list 0 $position] }
      east { set location [list [microns [$die xMax]] $position] }
    }
    if {$edge in {south north}} {
      set size {0.024 0.192}
    } else {
      set size {0.192 0.032}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# center a run of M5 pins on an interval of the south or north edge, on M5 tracks and clear of the M5 straps
proc place_pin_row {names edge low high step {keepout {}}} {
  set skip [concat [strap_spans M5 0.1] $keepout]
  set count [llength $names]
  set free 0
  for {set x [expr {$low + 0.012 - fmod($low, 0.048)}]} {$x < $high} {set x [expr {$x + $step}]} {
    set clear 1
    foreach span $skip {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set clear 0
      }
    }
    incr free $clear
  }
  if {$free < $count} {
    error "$count pins do not fit the $edge edge between $low and $high um"
  }
  set start [expr {$low + ($high - $low) * ($free - $count) / (2.0 * $free)}]
  set start [expr {$start + 0.012 - fmod($start, 0.048)}]
  place_pin_run $names $edge M5 $start $step $skip
}

# ports in bit order
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq ""} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# pins on M6 beside the band, each run starting on a track just outside it
set m6_skip [strap_spans M6 0.1]
set below [expr {$band_low - 0.3 - fmod($band_low - 0.3 - 0.016, 0.064)}]
set above [expr {$band_high + 0.3 - fmod($band_high + 0.3 - 0.016, 0.064) + 0.064}]

# edges of the spine, clear of the SRAM halos
set halo $::env(MACRO_HALO)
set south_left [expr {$core_left + [microns [[[lindex $descriptor_banks 0] getMaster] getWidth]] + $halo}]
set south_right [expr {$core_right - [microns [[[lindex $descriptor_banks 2] getMaster] getWidth]] - $halo}]
set north_left [expr {$spine_left + $halo}]
set north_right [expr {$spine_right - $halo}]
set range_span [list [list [expr {$range_x - $halo}] [expr {$range_x + $range_width + $halo}]]]

switch $::env(LEVEL) {
  lfib_lane {
    # requests and scan south, with the clock in the middle
    set south [ports scan_en scan_in* scan_out* req_valid req_ready req_fec* req_tag* req_key*]
    set south [linsert $south [expr {[llength $south] / 2}] clk]
    place_pin_row $south south $south_left $south_right 0.096

    # results north, over the channels either side of the range SRAM
    place_pin_row [ports res_*] north $north_left $north_right 0.144 $range_span

    # broadcast, reset and credit west, the low half below the band and the high data half above
    set data [ports bc_data*]
    place_pin_run [concat [ports rst_n bc_credit bc_valid bc_table* bc_addr*] [lrange $data 0 31]] west M6 $below -0.128 $m6_skip
    place_pin_run [lrange $data 32 63] west M6 $above 0.128 $m6_skip
  }
  lfib_update {
    # clock and scan south
    place_pin_row [ports scan_en scan_in* clk scan_out*] south $south_left $south_right 0.192

    # AHB-Lite, its clock and the resets west, requests below the band and responses above
    place_pin_run [ports hclk hresetn rst_n ahb_sel ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_ready ahb_addr* ahb_wdata*] \
      west M6 $below -0.128 $m6_skip
    place_pin_run [ports ahb_readyout ahb_resp ahb_rdata*] west M6 $above 0.128 $m6_skip

    # broadcast out and credits in east, split about the band like the lane's
    set data [ports bc_data*]
    place_pin_run [concat [ports bc_credit* bc_valid bc_table* bc_addr*] [lrange $data 0 31]] east M6 $below -0.128 $m6_skip
    place_pin_run [lrange $data 32 63] east M6 $above 0.128 $m6_skip
  }
}

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# taps
# Rows within the halo of an SRAM are cut, and every row left gets end caps and a tap every 25 um.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# utilization of cells, taps and SRAMs over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set report [open reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height [expr {$core_right - $core_left}] $core_height]
puts $report [format "synthesized cells %.1f um2, SRAMs %.1f um2, taps %.1f um2" $cell_area $macro_area [expr {$used - $cell_area - $macro_area}]]
puts $report [format "utilization %.1f %%" [expr {100 * $used / $core_area}]]
puts $report [format "M6 band %.3f to %.3f um" $band_low $band_high]
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "%-40s %-16s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $report
puts [exec cat reports/floorplan.txt]

write_db 2_floorplan.odb
