read_verilog -lib macro_boxes.v
read_verilog -sv -lib ../../tb/models/ICGx1_ASAP7_75t_R.sv
read_slang --top lfib_top ../../rtl/lfib_pkg.sv ../../rtl/lfib_sram_256x32.sv ../../rtl/lfib_sram_256x34.sv ../../rtl/lfib_sram_256x64.sv ../../rtl/lfib_secded_encode.sv ../../rtl/lfib_secded_decode.sv ../../rtl/lfib_clock_gate.sv ../../rtl/lfib_crc_hash.sv ../../rtl/lfib_member_index.sv ../../rtl/lfib_range_check.sv ../../rtl/lfib_write_buffer.sv ../../rtl/lfib_table_clear.sv ../../rtl/lfib_lane.sv ../../rtl/lfib_sync.sv ../../rtl/lfib_ahb_slave.sv ../../rtl/lfib_command_port.sv ../../rtl/lfib_update_registers.sv ../../rtl/lfib_update_sequencer.sv ../../rtl/lfib_update.sv ../../rtl/lfib_header_stage.sv ../../rtl/lfib_broadcast_stage.sv ../../rtl/lfib_top.sv
proc
opt_clean

# each wire must exist, or the checks below would pass on nothing
select -assert-count 1 w:u_update.u_sequencer.bc_addr
select -assert-count 4 w:u_broadcast_stage?.bc_addr_out
select -assert-count 64 w:u_lane?.u_write_buffer.entry[*].stored_address

# readers of the broadcast address: the next stage and the entries of its own lane
select -assert-none w:u_update.u_sequencer.bc_addr %co1 c:* %i w:u_update.u_sequencer.bc_addr %ci3 w:u_broadcast_stage0.bc_addr_out %ci1 %u c:* %i %d
select -assert-none w:u_broadcast_stage0.bc_addr_out %co1 c:* %i w:u_broadcast_stage1.bc_addr_out %ci1 w:u_lane0.u_write_buffer.entry[*].stored_address %ci1 %u c:* %i %d
select -assert-none w:u_broadcast_stage1.bc_addr_out %co1 c:* %i w:u_broadcast_stage2.bc_addr_out %ci1 w:u_lane1.u_write_buffer.entry[*].stored_address %ci1 %u c:* %i %d
select -assert-none w:u_broadcast_stage2.bc_addr_out %co1 c:* %i w:u_broadcast_stage3.bc_addr_out %ci1 w:u_lane2.u_write_buffer.entry[*].stored_address %ci1 %u c:* %i %d
select -assert-none w:u_broadcast_stage3.bc_addr_out %co1 c:* %i w:u_lane3.u_write_buffer.entry[*].stored_address %ci1 c:* %i %d

select -assert-count 16 w:u_broadcast_stage0.bc_addr_out %co1 c:* %i w:u_lane0.u_write_buffer.entry[*].stored_address %ci1 %i
