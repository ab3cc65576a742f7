# Crossings between the core clock and the sensor and host clocks

# Every crossing goes through a two-flop synchronizer, a Gray pointer or data
# held under a synchronized handshake. The bound of one core period keeps the
# pointer bits and held words within one destination cycle of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pix_clk]

# The host clock crosses the same way, with the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
