# Chip reset in shift and capture

# In the test modes rst_n reaches the reset pin of every flop directly. The
# tester holds it high through shift and capture, and pulses it only while
# clk is stopped, at least 20 ns after the last clk edge and 20 ns before the
# next one (interface specification, Test pins). No clk edge comes near a
# release, so the removal check is waived, and the bound of one core period
# (10 ns, or 9.091 ns in the 110 MHz grade) leaves the recovery time inside
# those 20 ns.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
