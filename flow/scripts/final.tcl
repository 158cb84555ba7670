source $::env(FLOW_SCRIPTS)/corners.tcl

read_corners 5_4_fill
set block [ord::get_db_block]

# supplies of every cell added since the grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db 6_final.odb
write_def 6_final.def

# netlist without fill and taps
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical 6_final.v

# parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef 6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner 6_final.spef
}

read_built_constraints
report_stage final

# static drop
foreach {net voltage} {VDD 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -corner slow -error_file reports/ir_$net.rpt
}
