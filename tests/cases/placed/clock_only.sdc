# The clock alone, which leaves every port path unconstrained

create_clock -name clk -period 904.2 [get_ports clk]
