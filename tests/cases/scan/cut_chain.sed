/ \\u_chain\.chain_west\[111\]\$_DFF_P_ /,/;/s/\.SI([^)]*)/.SI(1'b0)/
