create_clock -name clk -period 100 [get_ports clk]
