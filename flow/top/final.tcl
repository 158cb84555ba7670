source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(TOP_FLOW)/corners.tcl

read_corners 5_5_fill
read_built_constraints

# database, layout and netlist
# Both are written before extraction, which drops the router's patches.
write_db 6_final.odb
write_def 6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only 6_final.v

# parasitics
# The kit has one set of extraction rules, so every corner gets the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef 6_final_$corner.spef
}
foreach corner {SS FF} {
  read_spef -corner $corner 6_final_$corner.spef
}

# timing on the extracted layout
report_stage final
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -scenes SS > reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -scenes FF > reports/final_hold.txt
report_clock_skew -setup >> reports/final_setup.txt
report_clock_skew -hold >> reports/final_hold.txt
report_design_area

