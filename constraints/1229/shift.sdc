# Scan shift mode of the 1,228.8 MHz grade
# The released grade's shift constraints, without an exception: scan_out comes
# from a register, so every scan path is timed in one shift cycle.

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

# Clock driver, left out where the timing views are written, because they would count it into every arc
if {![info exists ::env(SDC_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R [get_ports clk]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {chain_in* result_in* rst_n inst_id* scan_en scan_in*}]
set_load 4 [get_ports {chain_out* result_out*}]
set_load 10 [get_ports scan_out*]

# Port budgets from the mean clock arrival, half the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inputs
# scan_en has the budget of every other input, so that its paths to the scan
# multiplexers and clock gates are timed, and so are the capture cycles at the
# shift clock.
set_input_delay {*}$outside -max 5000 [get_ports {chain_in* result_in* rst_n inst_id* scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {chain_in* result_in* rst_n inst_id* scan_en scan_in*}]

# Outputs
set_output_delay {*}$outside -max 5000 [get_ports {chain_out* result_out* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {chain_out* result_out* scan_out*}]

