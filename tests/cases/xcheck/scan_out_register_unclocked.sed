# Leave the clock pin of scan_out_register_3 unconnected
/ scan_out_register_3 (/s/\.CLK([^)]*)/.CLK()/
