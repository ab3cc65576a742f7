# Outputs that a mode does not strobe on a clock edge

# These outputs still switch here but are only sampled once they have settled,
# so each gets a bound on its delay and no hold check.
set_max_delay $core_period -ignore_clock_latency -to $unobserved_outputs
set_false_path -hold -to $unobserved_outputs
