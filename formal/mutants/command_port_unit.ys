hierarchy -top lfib_command_port
proc
flatten
setundef -undriven -expose
cd lfib_command_port
rename u_acknowledge_sync.late late_acknowledge
rename u_ready_sync.late late_ready
rename u_fabric_reset_sync.late late_fabric_reset
rename u_request_sync.late late_request
expose w:core_reset_seen w:port_enabled
cd ..
setundef -zero -init
