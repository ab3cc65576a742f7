# Host SPI port, mode 0, against spi_sck at its pin

# The host changes spi_mosi after the falling edge and the chip samples it on
# the next rising one.
set_input_delay -clock spi_sck -clock_fall -max 14.0 [get_ports spi_mosi]
set_input_delay -clock spi_sck -clock_fall -min 0.0 [get_ports spi_mosi]
set_output_delay -clock spi_sck -max 14.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# spi_cs_n resets the SPI frame logic asynchronously and passes a synchronizer
# into the core clock, so it is bounded instead of timed against spi_sck. The
# host gives at least 10 ns of setup from its fall to the first spi_sck edge,
# and we take no credit for the SPI tree's insertion, so the reset release with
# its recovery time must arrive within those 10 ns. A bound of one core period
# (10 ns, or 9.091 ns in the 110 MHz grade) keeps it inside them. The bound and
# the three core cycles of the arming synchronizer take 40 ns at 100 MHz and
# 36.4 ns at 110 MHz, within the 40 ns of spi_cs_n high.
set_max_delay $core_period -ignore_clock_latency -from [get_ports spi_cs_n]

# The host holds spi_cs_n low at least 5 ns after the last spi_sck edge, which
# is longer than the SPI tree's insertion, so even a path of zero delay from the
# pin reaches the frame logic after that edge.
set_false_path -hold -from [get_ports spi_cs_n]

# The host samples spi_miso only after a read's header and turnaround clocks,
# long after spi_cs_n has enabled the pad, so that path is not timed.
set_false_path -from [get_ports spi_cs_n] -to [get_ports spi_miso]
