# clk on the top's final extracted layout at one corner (CORNER): the top's registers and each partition's
# registers against the mean of the top's. One session a corner, since a second corner loaded beside the first
# mixes their clock latencies. A partition's registers are taken at its clk pin arrival plus the figure of its
# .clock view, as the tree stage balances them. Prints one line a figure; a missing file stops it.
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(TOP_FLOW)/corners.tcl
set corner $::env(CORNER)
cd $::env(FLOW_BUILD)/lfib_top
foreach file [list 6_final.odb 6_final_$corner.spef] {
  if {![file exists $file]} {
    error "clock_table: missing [pwd]/$file"
  }
}
read_db 6_final.odb
define_corners $corner
read_libraries $corner
source $::env(KIT)/setRC.tcl
read_spef 6_final_$corner.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]

# the top's own registers, midway between early and late as the port budgets count them, as sign-off takes them
lassign [::clock_arrival::measure clk] name pins means
set arrivals {}
dict for {pin corners} $pins {
  lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
}
if {![llength $arrivals]} {
  error "clock_table: no register of the top's own was timed"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# the top's registers by channel, west to east, and those more than 20 um from every channel (the west margin)
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
set channel_x {}
for {set index 0} {$index + 1 < [llength $partitions]} {incr index} {
  lappend channel_x [expr {([[[lindex $partitions $index] getBBox] xMax] + [[[lindex $partitions [expr {$index + 1}]] getBBox] xMin]) / 2}]
}
set groups {}
dict for {pin corners} $pins {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 0
  for {set index 1} {$index < [llength $channel_x]} {incr index} {
    if {abs($x - [lindex $channel_x $index]) < abs($x - [lindex $channel_x $nearest])} {
      set nearest $index
    }
  }
  set group [expr {abs($x - [lindex $channel_x $nearest]) > 20000 ? "west margin" : "channel $nearest"}]
  dict lappend groups $group [sta::time_sta_ui [dict get $corners $corner]]
}
puts [format "%s top registers %d, mean %.1f ps, earliest %.1f ps, latest %.1f ps, skew %.1f ps; sign-off's mean %.1f ps" \
  $corner [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [mean_clock_arrival clk]]

foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  puts [format "%s %-12s registers %d, mean %.1f ps, %+.1f ps from the top's mean, earliest %.1f ps, latest %.1f ps" \
    $corner $group [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  # the delay buffers on the single-fanout chain of buffers ahead of the partition's clk pin
  set delays {}
  set net [[$inst findITerm clk] getNet]
  while {[$net getITermCount] == 2} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    if {[string match clock_delay_* [$driver getName]]} {
      dict incr delays [[$driver getMaster] getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  set pin [pin_clock_arrival [$inst getName]/clk $corner]
  set view [view_insertion [[$inst getMaster] getName] $corner]
  puts [format "%s %-9s clk pin %.1f ps, view %.1f ps, registers %+.1f ps from the top's mean, delay buffers %s" \
    $corner [$inst getName] $pin $view [expr {$pin + $view - $mean}] [expr {[dict size $delays] ? $delays : "none"}]]
}
