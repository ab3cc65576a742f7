# Chip reset in the functional and BIST modes

# The reset is asynchronous and released through synchronizers, so it only
# needs a bound on its delay.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
