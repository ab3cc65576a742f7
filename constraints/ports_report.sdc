# Report port, against the forwarded report clock at its pin

set report_outputs [get_ports {rpt_data[*] rpt_valid}]
set_output_delay -clock rpt_clk -max 9.0 $report_outputs
set_output_delay -clock rpt_clk -min 0.0 $report_outputs

# A word is launched on the falling core clock edge half a core period after
# rpt_clk rises and then held for two core cycles. The receiver takes it at the
# next rising edge of rpt_clk, one and a half core periods after the launch,
# and the next word leaves half a core period after that edge (15 and 5 ns at
# 100 MHz, 13.636 and 4.545 ns at 110 MHz). Without these lines the timer
# would take the falling edge half a core period before that rpt_clk edge as
# the launch. The testbench's report monitor fails a run if the port changes
# at any other time than a quarter rpt_clk period after rpt_clk rises.
set_multicycle_path -setup -start 2 -fall_from [get_clocks clk] -to [get_clocks rpt_clk]
set_multicycle_path -hold -start 1 -fall_from [get_clocks clk] -to [get_clocks rpt_clk]
