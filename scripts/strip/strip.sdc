# Four-copy strip from timing models

# Clock, derates, drivers, loads and port budgets of the harness
source $::env(PROJECT_ROOT)/scripts/harness/harness.sdc

# Port budgets from the copies' clock latency
# The harness refers its port budgets to the mean clock arrival at the block's
# registers. A timing model has no registers, so those budgets would fall back
# to the ideal clock edge at the strip's ports and miss hold by the latency
# inside the copy. The budgets are shifted by the clock tree latency that the
# model gives its clk pin, late for the late side and early for the early side
# of each check.
set early $::env(STRIP_CLOCK_EARLY)
set late $::env(STRIP_CLOCK_LATE)

# Chain and result buses at copy 0 and copy 3
set_input_delay -clock clk -max [expr {316 + $late}] [get_ports {chain_in* result_in*}]
set_input_delay -clock clk -min [expr {0 + $early}] [get_ports {chain_in* result_in*}]
set_output_delay -clock clk -max [expr {316 - $early}] [get_ports {chain_out* result_out*}]
set_output_delay -clock clk -min [expr {0 - $late}] [get_ports {chain_out* result_out*}]

# Reset and scan
set_input_delay -clock clk -max [expr {497 + $late}] [get_ports {rst_n scan_en scan_in*}]
set_input_delay -clock clk -min [expr {0 + $early}] [get_ports {rst_n scan_en scan_in*}]
set_output_delay -clock clk -max [expr {497 - $early}] [get_ports scan_out*]
set_output_delay -clock clk -min [expr {0 - $late}] [get_ports scan_out*]
