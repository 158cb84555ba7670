create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {hclk hresetn ahb_* scan_en scan_in[*]}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n bc_credit[*]}]
}
set_load 3 [get_ports {ahb_readyout ahb_resp ahb_rdata[*] scan_out[*]}]
set_load 2 [get_ports {bc_valid bc_table[*] bc_addr[*] bc_data[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# AHB-Lite
# the top's 1.0 ns AHB budget plus 30 ps of wire from the west edge of the die
set fabric_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready}]
set fabric_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_input_delay {*}$fabric_outside -max 1030 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 1030 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# fabric reset
# timed with the AHB budget, since the slave uses it directly
set_input_delay {*}$fabric_outside -max 1030 [get_ports hresetn]
set_input_delay {*}$fabric_outside -min 0 [get_ports hresetn]

# core reset
# the second register of u_core_reset_sync stands beside the partition: 60 ps clock to output, a repeater and 20 um of wire
set_input_delay {*}$core_outside -max 200 [get_ports rst_n]
# its fastest clock to output at the fast corner
set_input_delay {*}$core_outside -min 20 [get_ports rst_n]

# broadcast and credits
# the registers of u_broadcast_stage0 stand in the channel one short hop east: 20 um of wire, a repeater and their setup
set broadcast_outputs [get_ports {bc_valid bc_table[*] bc_addr[*] bc_data[*]}]
set_output_delay {*}$core_outside -max 200 $broadcast_outputs
# revised once from the flat timing of run r15 (record f01), worst instance: bc_data held -24.3 ps at the
# registers of u_broadcast_stage0, so the minimum falls from 0 to -35 ps, 10 ps beyond the miss
set_output_delay {*}$core_outside -min -35 $broadcast_outputs
# the credit register of u_broadcast_stage3 is farthest, about 330 um east: 60 ps clock to output and 250 ps of repeated wire
set_input_delay {*}$core_outside -max 400 [get_ports bc_credit[*]]
# the nearest credit register's fastest clock to output at the fast corner
set_input_delay {*}$core_outside -min 20 [get_ports bc_credit[*]]

# scan ports
# the top's 500 ps scan budget plus 30 ps of wire from the south edge of the die, chains 0 and 1 on clk and chain 2 on hclk
set_input_delay {*}$core_outside -max 530 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$core_outside -max 530 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$fabric_outside -max 530 [get_ports {scan_in[2]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$fabric_outside -max 530 [get_ports {scan_out[2]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[2]}]

# clock crossings
# clk and hclk are asynchronous, and every crossing passes through lfib_sync or carries payload that the command
# port's handshake holds stable, so each direction keeps a bound of one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# and no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# the same bound from hclk to clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# and no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
