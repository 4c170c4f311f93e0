# Four-copy strip in shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10 %, because their Liberty holds the typical corner only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {chain_in* result_in* rst_n scan_en scan_in*}]
set_load 4 [get_ports {chain_out* result_out*}]
set_load 10 [get_ports scan_out*]

# Port budgets of half the shift period from the copies' clock latency
# A timing model has no registers, so the budgets are shifted by the clock
# tree latency that the model gives its clk pin, as in the functional mode.
# scan_en is left free and has the budget of every other input.
set early $::env(STRIP_CLOCK_EARLY)
set late $::env(STRIP_CLOCK_LATE)

# Inputs
set_input_delay -clock clk -max [expr {5000 + $late}] [get_ports {chain_in* result_in* rst_n scan_en scan_in*}]
set_input_delay -clock clk -min [expr {0 + $early}] [get_ports {chain_in* result_in* rst_n scan_en scan_in*}]

# Outputs
set_output_delay -clock clk -max [expr {5000 - $early}] [get_ports {chain_out* result_out* scan_out*}]
set_output_delay -clock clk -min [expr {0 - $late}] [get_ports {chain_out* result_out* scan_out*}]

# Scan enable to scan_out
# The feed-through through each copy's scan_out gate gets two shift cycles, as
# in the block's own shift constraints.
set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_ports scan_out*]
set_multicycle_path 1 -hold -from [get_ports scan_en] -to [get_ports scan_out*]
