create_clock -name clk -period 904.2 [get_ports clk]
