# Chain inputs 17 ps early

# Move the earliest arrival at chain_in 17 ps ahead of the copies' clock
# latency. Copy 0's worst chain input then keeps about 4 ps of hold at FF,
# under the interface bar but still positive.
set_input_delay -clock clk -min [expr {$::env(STRIP_CLOCK_EARLY) - 17}] [get_ports chain_in*]
