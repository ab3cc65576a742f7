# Reset, interrupt and BIST status pins

# The reset is asynchronous and released through synchronizers, and the host
# reads the status outputs as levels, so each only needs a bound on its delay.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set status_outputs [get_ports {irq bist_done bist_fail}]
set_max_delay 10.0 -ignore_clock_latency -to $status_outputs
set_false_path -hold -to $status_outputs
