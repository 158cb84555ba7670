# Mutant 28's proof (mutant28.sby) compares broadcast_enabled alone; this check gives the rest: the holdoff counter
# reaches, before any register, only its own register and broadcast_enabled's, and no output.
read_verilog -lib macro_boxes.v gate_boxes.v
read_slang -D UNMASKED --top sequencer_view ../../rtl/lfib_pkg.sv ../../rtl/lfib_clock_gate.sv ../../rtl/lfib_sram_256x32.sv ../../rtl/lfib_sram_256x34.sv ../../rtl/lfib_sram_256x64.sv ../../rtl/lfib_secded_encode.sv ../../rtl/lfib_secded_decode.sv ../../rtl/lfib_update_sequencer.sv broadcast_views.sv
hierarchy -top sequencer_view
proc
flatten
opt_clean

# each must exist, or the checks below would pass on nothing
select -assert-count 1 w:u_sequencer.holdoff_count
select -assert-count 1 t:$dff w:u_sequencer.holdoff_count %ci1 %i
select -assert-count 1 t:$dff w:u_sequencer.broadcast_enabled %ci1 %i

# registers fed by the counter through logic alone: its own and broadcast_enabled's
select -set reached w:u_sequencer.holdoff_count %co*:-$dff %co1 t:$dff %i
select -assert-count 2 @reached
select -assert-none @reached t:$dff w:u_sequencer.holdoff_count %ci1 %i t:$dff w:u_sequencer.broadcast_enabled %ci1 %i %u %d
select -assert-none w:u_sequencer.holdoff_count %co*:-$dff o:* %i
