source $::env(FLOW_SCRIPTS)/load.tcl

read_stage 3_pdn SS
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# scan flops
source $::env(FLOW_ROOT)/flow/scan/scan_swap.tcl

# port buffers
# buffer_ports leaves out inputs under case analysis, so scan_en gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[[$block findBTerm scan_en] getNet] getName] -buffer_name scan_en_input

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# scan chains by location
source $::env(FLOW_ROOT)/flow/scan/scan_stitch.tcl

# chain port buffers
# The chains reach their ports only now. A second buffer_ports would buffer every output again, so the scan outputs
# get theirs one by one.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
foreach port [get_ports scan_out*] {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $port -buffer_name scan_output
}

# constraint checks
# Every endpoint must be constrained and every clock known, or the stage fails.
estimate_parasitics -placement
check_setup -verbose > reports/check_setup.txt
set findings [exec cat reports/check_setup.txt]
if {[string trim $findings] ne ""} {
  puts $findings
  error "check_setup found unconstrained or unclocked paths"
}
report_worst_slack -max
report_tns

write_db 4_1_place_global.odb
