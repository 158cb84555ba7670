create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {hclk hresetn ahb_* scan_en scan_in[*]}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n bc_credit[*]}]
}
set_load 3 [get_ports {ahb_readyout ahb_resp ahb_rdata[*] scan_out[*]}]
set_load 2 [get_ports {bc_valid bc_table[*] bc_addr[*] bc_data[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# ports at the top's pins
# the top's 3.0 ns shift budget plus 30 ps of wire to the edge of the die
set fabric_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready hresetn scan_in[2]}]
set fabric_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*] scan_out[2]}]
set_input_delay {*}$fabric_outside -max 3030 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 3030 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs
set_input_delay {*}$core_outside -max 3030 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$core_outside -max 3030 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1]}]

# core reset, broadcast and credits
# the same top registers as in the functional mode
set_input_delay {*}$core_outside -max 200 [get_ports rst_n]
set_input_delay {*}$core_outside -min 20 [get_ports rst_n]
set broadcast_outputs [get_ports {bc_valid bc_table[*] bc_addr[*] bc_data[*]}]
set_output_delay {*}$core_outside -max 200 $broadcast_outputs
# revised once from record f01, as in the functional mode
set_output_delay {*}$core_outside -min -35 $broadcast_outputs
set_input_delay {*}$core_outside -max 400 [get_ports bc_credit[*]]
set_input_delay {*}$core_outside -min 20 [get_ports bc_credit[*]]

# clock crossings
# clk and hclk stay asynchronous in shift, and every crossing passes through lfib_sync or carries payload that the
# command port's handshake holds stable, so each direction keeps the bound of the functional mode
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# and no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# the same bound from hclk to clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# and no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
