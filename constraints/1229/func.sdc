# Functional mode of the 1,228.8 MHz grade
# The released grade's functional constraints at 813.8 ps, with the same
# uncertainty, derates and port budgets in ps. scan_out comes from a register
# here, so the layout flow times its setup too.

# Clock
create_clock -name clk -period 813.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10 %, because their Liberty holds the typical corner only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Scan enable
if {[info exists ::env(SDC_SCAN_ENABLE_FREE)]} {
    # Time scan_en for hold alone in the layout flow, because its setup belongs to the 10 ns shift period
    set_false_path -setup -from [get_ports scan_en]
} else {
    # Hold scan_en low, because the chains never shift in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

# Clock driver, left out where the timing views are written, because they would count it into every arc
if {![info exists ::env(SDC_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R [get_ports clk]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {chain_in* result_in* rst_n inst_id* scan_en scan_in*}]
set_load 4 [get_ports {chain_out* result_out*}]
set_load 10 [get_ports scan_out*]

# Port budgets from the mean clock arrival
# The layout flow loads two corners at once and names the register that is
# nearest the mean at the fast corner, as sign-off finds it with that corner alone.
source /opt/signoff/sdc.tcl
if {[info exists ::sdc_reference_pin]} {
    set outside [list -clock clk -reference_pin $::sdc_reference_pin]
} else {
    set outside [at_mean_arrival clk]
}

# Chain and result buses
set_input_delay {*}$outside -max 316 [get_ports {chain_in* result_in*}]
set_input_delay {*}$outside -min 0 [get_ports {chain_in* result_in*}]
set_output_delay {*}$outside -max 316 [get_ports {chain_out* result_out*}]
set_output_delay {*}$outside -min 0 [get_ports {chain_out* result_out*}]

# Reset, straps and scan
set_input_delay {*}$outside -max 497 [get_ports {rst_n inst_id* scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n inst_id* scan_en scan_in*}]
set_output_delay {*}$outside -max 497 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
