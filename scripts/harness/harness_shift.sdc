# Four-copy harness in shift mode

# Clock
# The chip's clock distribution is modelled as ideal: the clk port reaches the
# four copies' clk pins at the same time, with no driving cell.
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

# Port budgets of half the shift period from the mean clock arrival
# The budgets count from the early and late arrival of the register nearest
# the mean, taken as numbers, and not from the register as a reference pin.
# With a reference pin the common clock path of that register and a launching
# flip-flop is credited, which only the copy holding it gets and no timing
# model can give. A model has no registers, so its clk pin's latency is passed
# in HARNESS_CLOCK_EARLY and HARNESS_CLOCK_LATE instead.
source /opt/signoff/sdc.tcl
set early 0
set late 0
if { [info exists ::env(HARNESS_CLOCK_EARLY)] } {
    set early $::env(HARNESS_CLOCK_EARLY)
    set late $::env(HARNESS_CLOCK_LATE)
} else {
    set outside [at_mean_arrival clk]
    set at [lsearch -exact $outside -reference_pin]
    if { $at >= 0 } {
        set vertex [lindex [[lindex $outside $at+1] vertices] 0]
        set early [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival] * 1e12}]
        set late [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e12}]
        puts [format "harness: shift budgets count from %s, clocked %.2f to %.2f ps" \
            [get_full_name [lindex $outside $at+1]] $early $late]
    }
}

# Inputs
# scan_en is left free and has the budget of every other input.
set_input_delay -clock clk -max [expr {5000 + $late}] [get_ports {chain_in* result_in* rst_n scan_en scan_in*}]
set_input_delay -clock clk -min $early [get_ports {chain_in* result_in* rst_n scan_en scan_in*}]

# Outputs
set_output_delay -clock clk -max [expr {5000 - $early}] [get_ports {chain_out* result_out* scan_out*}]
set_output_delay -clock clk -min [expr {-$late}] [get_ports {chain_out* result_out* scan_out*}]

# Scan enable to scan_out
# The feed-through from scan_en through each copy's scan_out gate gets two
# shift cycles, as in the block's own shift constraints.
set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_ports scan_out*]
set_multicycle_path 1 -hold -from [get_ports scan_en] -to [get_ports scan_out*]
