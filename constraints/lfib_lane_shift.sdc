create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable is held asserted through the shift
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so their cells take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# drivers and loads
# Timing views are written without drivers, because write_timing_model would count the driver into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {req_valid req_fec[*] req_key[*] req_tag[*] scan_en scan_in[*]}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n bc_valid bc_table[*] bc_addr[*] bc_data[*]}]
}
set_load 3 [get_ports {req_ready res_* scan_out[*]}]
set_load 2 [get_ports bc_credit]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# ports at the top's pins
# the top's 3.0 ns shift budget plus 30 ps of wire to the edge of the die
set top_inputs [get_ports {req_valid req_fec[*] req_key[*] req_tag[*] scan_in[*]}]
set top_outputs [get_ports {req_ready res_* scan_out[*]}]
set_input_delay {*}$core_outside -max 3030 $top_inputs
# the minimums revised once from the flat timing of run r15 (record f01), as in the functional mode
set_input_delay {*}$core_outside -min -15 [get_ports {req_valid req_fec[*] req_key[*] req_tag[*]}]
set_input_delay {*}$core_outside -min -5 [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max 3030 $top_outputs
set_output_delay {*}$core_outside -min 0 $top_outputs

# broadcast, reset and credit
# the same register of u_broadcast_stageK one short hop west as in the functional mode
set broadcast_inputs [get_ports {rst_n bc_valid bc_table[*] bc_addr[*] bc_data[*]}]
set_input_delay {*}$core_outside -max 200 $broadcast_inputs
set_input_delay {*}$core_outside -min 20 $broadcast_inputs
set_output_delay {*}$core_outside -max 200 [get_ports bc_credit]
# revised once from record f01, as in the functional mode
set_output_delay {*}$core_outside -min -15 [get_ports bc_credit]
