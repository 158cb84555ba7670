hierarchy -top sequencer_view
proc
flatten
expose -evert c:*u_macro*
expose -evert c:*u_icg*
expose -dff w:* w:*bc_addr* %d
setundef -zero -init
