source $::env(FLOW_SCRIPTS)/load.tcl

set corner $::env(CORNER)
read_stage $::env(SOURCE) $corner
set block [ord::get_db_block]
file mkdir abstract

# timing view
# The view keeps the scan arcs, so scan_en is released, and it is written without drivers.
set ::timing_view 1
if {$::env(SOURCE) eq "6_final"} {
  # the top writes a SPEF for each corner, a partition one for all
  read_spef [expr {[file exists 6_final_$corner.spef] ? "6_final_$corner.spef" : "6_final.spef"}]
  set ::clock_tree_built 1
}
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
if {[string match 4_* $::env(SOURCE)]} {
  estimate_parasitics -placement
}
# The registers' mean clock latency at this corner, midway between early and late, beside the view. The view's
# shortest and longest clock tree paths reach the SRAMs' clock pins too, and their mean put the update partition's
# registers 36 ps later at the fast corner than they are (104.9 ps against 69.0 ps), so the top balances its tree
# on this figure.
# Before the tree is built the figure is 0. A partition's figure is taken with the slew that the top's pin driver
# gives its clock pin (a BUFx12 of super-low threshold on about 13 fF, from the kit's Liberty tables), where an ideal
# edge put the update partition's registers about 5 ps early at FF. The view itself is written with an ideal edge,
# so that its arcs take the top's slew as they find it.
set pin_slew [dict get {SS 20 TT 15 FF 12} $corner]
if {$::env(LEVEL) ne "lfib_top"} {
  set_input_transition $pin_slew [get_ports clk]
}
set latency [open abstract/$::env(LEVEL)_[string tolower $corner].clock w]
puts $latency [format "clk %.2f" [mean_clock_arrival clk]]
close $latency
set_input_transition 0 [get_ports clk]
write_timing_model -library_name $::env(LEVEL)_[string tolower $corner] -cell_name $::env(LEVEL) \
  abstract/$::env(LEVEL)_[string tolower $corner].lib

# layout view
# The band blockage stays out of the view, so that the top can route its own M6 across the band.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef abstract/$::env(LEVEL).lef
