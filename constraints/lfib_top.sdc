create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs inside the partitions have only a typical view, so their cells take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# drivers and loads
# Timing views are written without drivers, because write_timing_model would count the driver into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl

# requests
set core_outside [at_mean_arrival clk]
set request_inputs [get_ports {req*_valid req*_fec[*] req*_key[*] req*_tag[*]}]
set_input_delay {*}$core_outside -max 400 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 500 [get_ports req*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req*_ready]

# results
set_output_delay {*}$core_outside -max 500 [get_ports res*]
set_output_delay {*}$core_outside -min 0 [get_ports res*]

# header bus
set_input_delay {*}$core_outside -max 450 [get_ports hdr_in*]
set_input_delay {*}$core_outside -min 0 [get_ports hdr_in*]
set_output_delay {*}$core_outside -max 450 [get_ports hdr_out*]
set_output_delay {*}$core_outside -min 0 [get_ports hdr_out*]

# scan ports on clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[11] scan_in[12]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[11] scan_out[12]}]
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# AHB-Lite
set fabric_outside [at_mean_arrival hclk]
set fabric_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready}]
set fabric_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_input_delay {*}$fabric_outside -max 1000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 1000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# fabric reset
set_input_delay {*}$fabric_outside -max 1000 [get_ports hresetn]
set_input_delay {*}$fabric_outside -min 0 [get_ports hresetn]

# scan chain on hclk
set_input_delay {*}$fabric_outside -max 500 [get_ports {scan_in[10]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$fabric_outside -max 500 [get_ports {scan_out[10]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[10]}]

# core reset
set_input_delay {*}$core_outside 0 [get_ports rst_n]
# rst_n is asynchronous at the port and reaches only u_core_reset_sync, so it keeps a bound of one core period
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# and no hold check, because the synchronizer resamples it
set_false_path -hold -from [get_ports rst_n]

# clk and hclk meet only inside u_update, whose own constraints bound those crossings, so the top needs no exception between them
