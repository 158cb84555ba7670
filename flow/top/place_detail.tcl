source $::env(FLOW_SCRIPTS)/load.tcl

read_stage 4_1_place_global SS
read_constraints $::env(SDC_FUNC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_buffer_removal

# Repeaters placed over a partition move to the nearest channel, up to half a partition away.
detailed_placement -max_displacement {60 100}
check_placement -verbose

# crossing drivers
# The repeaters and port buffers of the repeater plan keep their legal places from here on.
set block [ord::get_db_block]
set channel [open reports/repeaters.txt]
set fixed 0
foreach line [split [read $channel] \n] {
  if {[llength $line] < 6} {
    continue
  }
  set inst [$block findInst [lindex $line 0]]
  $inst setPlacementStatus FIRM
  incr fixed
}
close $channel
puts "$fixed crossing drivers fixed"

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db 4_2_place_detail.odb
