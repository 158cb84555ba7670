proc
flatten
expose -dff w:* w:*bc_addr* %d
setundef -zero -init
