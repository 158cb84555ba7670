hierarchy -top sequencer_view
proc
flatten
expose -evert c:*u_macro*
expose -evert c:*u_icg*
# the shadow clear's end becomes a free input, and broadcast_enabled the only output: the holdoff counter feeds
# nothing else, so equal broadcast_enabled in every cycle for every clear_done sequence leaves every output equal
expose -cut w:u_sequencer.clear_done
expose -dff w:u_sequencer.broadcast_enabled
delete -port o:* w:u_sequencer.broadcast_enabled %d
opt_clean
stat
setundef -zero -init
