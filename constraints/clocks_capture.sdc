# Clocks of scan capture: every group takes the same core clock edge

create_clock -name clk -period 10.0 [get_ports clk]
