# Stage settings of the 110 MHz grade from release 1.3

source flow/grade110.tcl

# The map collars' compare clock comes 0.2 ns late, not 0.4. The read path
# then meets 9.091 ns with about 0.08 ns to spare at slow, and the branch stays
# inside the 0.6 ns skew of the core clock, counted over every sink.
set stage_settings(late_clock_gates) {u_core.u_map*_collar.u_gate_compare.u_cell 0.2}
