create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]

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

# requests
# the top's 400 ps request budget plus 30 ps of wire from the south edge of the die
set request_inputs [get_ports {req_valid req_fec[*] req_key[*] req_tag[*]}]
set_input_delay {*}$core_outside -max 430 $request_inputs
# revised once from the flat timing of run r15 (record f01), worst instance: req_tag held -4.8 ps in u_lane2, so the
# minimum falls from 0 to -15 ps, 10 ps beyond the miss for the difference between a partition alone and flat
set_input_delay {*}$core_outside -min -15 $request_inputs
# the top's 500 ps output budget plus 30 ps of wire to the south edge of the die
set_output_delay {*}$core_outside -max 530 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]

# results
# the top's 500 ps result budget plus 30 ps of wire to the north edge of the die
set result_outputs [get_ports res_*]
set_output_delay {*}$core_outside -max 530 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# broadcast, reset and credit
# the register of u_broadcast_stageK stands in the channel one short hop west: 60 ps clock to output, a repeater and 20 um of wire
set broadcast_inputs [get_ports {rst_n bc_valid bc_table[*] bc_addr[*] bc_data[*]}]
set_input_delay {*}$core_outside -max 200 $broadcast_inputs
# its fastest clock to output at the fast corner
set_input_delay {*}$core_outside -min 20 $broadcast_inputs
# the credit register of the same stage, one short hop west: 20 um of wire, a repeater and its setup
set_output_delay {*}$core_outside -max 200 [get_ports bc_credit]
# revised once from the flat timing of run r15 (record f01), worst instance: bc_credit held -0.5 ps in u_lane3, so the
# minimum falls from 0 to -15 ps, 10 ps beyond the miss
set_output_delay {*}$core_outside -min -15 [get_ports bc_credit]

# scan ports
# the top's 500 ps scan budget plus 30 ps of wire from the south edge of the die
set_input_delay {*}$core_outside -max 530 [get_ports scan_in[*]]
# revised once from the flat timing of run r15 (record f01), worst instance: scan_in held +5.6 ps in u_lane2, so the
# minimum falls from 0 to -5 ps, to keep 10 ps
set_input_delay {*}$core_outside -min -5 [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max 530 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]
