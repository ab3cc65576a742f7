# Inputs that a mode holds still

# The tester or the board holds these inputs steady in this mode, so each
# gets a bound on its delay and no hold check.
set_max_delay $core_period -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs
