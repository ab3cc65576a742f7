# Clocks of scan capture: every group takes the same core clock edge

create_clock -name clk -period $core_period [get_ports clk]
