# Four-copy harness

# Clock
# The chip's clock distribution is modelled as ideal: the clk port reaches the
# four copies' clk pins at the same time, with no driving cell.
# A grade with another period gives it in ps in HARNESS_PERIOD_PS.
create_clock -name clk -period [expr {[info exists ::env(HARNESS_PERIOD_PS)] ? $::env(HARNESS_PERIOD_PS) : 904.2}] [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10 %, because their Liberty holds the typical corner only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Hold scan_en low, because the chains never shift in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {chain_in* result_in* rst_n scan_en scan_in*}]
set_load 4 [get_ports {chain_out* result_out*}]
set_load 10 [get_ports scan_out*]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Chain and result buses at copy 0 and copy 3
set_input_delay {*}$outside -max 316 [get_ports {chain_in* result_in*}]
set_input_delay {*}$outside -min 0 [get_ports {chain_in* result_in*}]
set_output_delay {*}$outside -max 316 [get_ports {chain_out* result_out*}]
set_output_delay {*}$outside -min 0 [get_ports {chain_out* result_out*}]

# Reset and scan
set_input_delay {*}$outside -max 497 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 497 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
