# Clocks of scan shift

# The tester's 100 MHz clock, in both speed grades
create_clock -name clk -period 10.0 [get_ports clk]

# Each group clock is one pulse in four core clocks, 10 ns after the group
# before it. The pixel and SPI gate copies pulse with their group.
create_generated_clock -name shift_g0 -source [get_ports clk] -edges {1 2 9} \
  [get_pins [list $group_gate(0)/GCLK $group_gate(pix)/GCLK]]
create_generated_clock -name shift_g1 -source [get_ports clk] -edges {3 4 11} \
  [get_pins $group_gate(1)/GCLK]
create_generated_clock -name shift_g2 -source [get_ports clk] -edges {5 6 13} \
  [get_pins $group_gate(2)/GCLK]
create_generated_clock -name shift_g3 -source [get_ports clk] -edges {7 8 15} \
  [get_pins [list $group_gate(3)/GCLK $group_gate(spi)/GCLK]]
