# Chain inputs moved early

# Move the earliest arrival at chain_in ahead of the copies' clock latency by
# STRIP_CASE_EARLY, which the case sets to leave copy 0's worst chain input
# 3 ps of hold at FF, under the interface bar but still positive.
set_input_delay -clock clk -min [expr {$::env(STRIP_CLOCK_EARLY) - $::env(STRIP_CASE_EARLY)}] [get_ports chain_in*]
