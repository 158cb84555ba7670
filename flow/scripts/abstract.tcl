source $::env(FLOW_SCRIPTS)/load.tcl

set corner $::env(CORNER)
read_stage $::env(SOURCE) $corner
set block [ord::get_db_block]
file mkdir abstract

# timing view
# The view keeps the scan arcs, so scan_en is released, and it is written without drivers.
set ::timing_view 1
if {$::env(SOURCE) eq "6_final"} {
  read_spef 6_final.spef
  set ::clock_tree_built 1
}
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
if {[string match 4_* $::env(SOURCE)]} {
  estimate_parasitics -placement
}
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
