# Host SPI port, mode 0, against spi_sck at its pin

set_input_delay -clock spi_sck -max 14.0 [get_ports spi_mosi]
set_input_delay -clock spi_sck -min 0.0 [get_ports spi_mosi]
set_output_delay -clock spi_sck -max 14.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# spi_cs_n only resets the frame logic and passes a synchronizer into the
# core clock, both without a relation to spi_sck, so it gets a bound on its
# delay in place of a budget against spi_sck.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports spi_cs_n]
set_false_path -hold -from [get_ports spi_cs_n]

# The host samples spi_miso only after a read's header and turnaround clocks,
# long after spi_cs_n has enabled the pad, so that path is not timed.
set_false_path -from [get_ports spi_cs_n] -to [get_ports spi_miso]
