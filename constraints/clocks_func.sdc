# Clocks of the functional and BIST modes

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# sensor and host clocks, asynchronous to the core and to each other
create_clock -name pix_clk -period 12.5 [get_ports pix_clk]
create_clock -name spi_sck -period 40.0 [get_ports spi_sck]

# forwarded report clock, from the divider on the core clock
create_generated_clock -name rpt_clk -source [get_ports clk] -divide_by 2 [get_ports rpt_clk]
