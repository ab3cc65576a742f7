# Interrupt and BIST status pins

# The host reads the status outputs as levels, so each only needs a bound on
# its delay.
set status_outputs [get_ports {irq bist_done bist_fail}]
set_max_delay $core_period -ignore_clock_latency -to $status_outputs
set_false_path -hold -to $status_outputs
