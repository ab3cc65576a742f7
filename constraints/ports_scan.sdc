# Scan ports in shift, against the group clocks

# Every chain starts in group 3 and ends in group 0. The tester changes
# scan_in after the falling edge of the group 3 pulse, because the
# falling-edge report flops at the chain heads take it at that edge.
set_input_delay -clock shift_g3 -clock_fall -max 10.0 [get_ports {scan_in[*]}]
set_input_delay -clock shift_g3 -clock_fall -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock shift_g0 -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock shift_g0 -min 0.0 [get_ports {scan_out[*]}]
