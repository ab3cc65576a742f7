# Serles-BTK 110 MHz grade: the specification's limits for sign-off
#
# The same chip, pads and function as the 100 MHz part, with the core clock at
# 110 MHz in the functional, capture and BIST modes. Shift keeps the 100 MHz
# test clock and its four 25 MHz groups, and the sensor and host clocks are
# unchanged.

kind = "block"
kit = "ihp-sg13g2"

# The plan's estimate was about 32,000 cells; the 100 MHz part synthesized to
# about 53,000 at four tracks. The ceiling stays at twice the first estimate.
cells = 64000

# slow for setup, fast for hold, typical for power and clock slew
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# The target is 2% per rail at 1.25 times the heavier load. Static drop is
# linear in current, so at the workload's own power that is 2.0 / 1.25.
[limits]
ir_drop_pct = 1.6

# No bound is longer than one core period.
[timing]
max_delay_ns = 9.091

# Core clock, one entry a mode; the shift test clock on the same pin runs at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.091
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 9.091
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["bist"]
period_ns = 9.091
uncertainty_ns = [0.05, 0.3]

# Staggered shift groups, 25 MHz each
[[timing.clock]]
name = "shift_g0"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "shift_g1"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "shift_g2"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "shift_g3"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Sensor, host and report clocks
[[timing.clock]]
name = "pix_clk"
modes = ["func", "bist"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# The report clock is the core clock divided by two.
[[timing.clock]]
name = "rpt_clk"
modes = ["func", "bist"]
period_ns = 18.182
uncertainty_ns = [0.05, 0.3]

# Board side of every pad
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 5000

# Sensor port, against the forwarded pixel clock at its pin
[[timing.port]]
name = "pix_data*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
against = "pin"

[[timing.port]]
name = "pix_fval"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
against = "pin"

[[timing.port]]
name = "pix_lval"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
against = "pin"

# Report port, against the forwarded report clock at its pin. The receiver
# on the board is the one of the 100 MHz part, so its 9 ns stay.
[[timing.port]]
name = "rpt_data*"
modes = ["func", "bist"]
output_ns = [0.0, 9.0]
against = "pin"

[[timing.port]]
name = "rpt_valid"
modes = ["func", "bist"]
output_ns = [0.0, 9.0]
against = "pin"

# Host SPI
[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 14.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 14.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 14.0]
against = "pin"

# Throughput: pixels taken per 1000 core cycles in which the input FIFO held one
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000

# First report word after the window's last pixel, in core cycles
[[goal]]
figure = "bench_report_latency_cycles"
max = 200

# Signal routing is held to Metal1 to Metal5 by the project's own layer
# check. The command's top_layer counts port pins, and every port of this
# chip stands on its bond pad's TopMetal2, so that item is left out here.
[routing]
top_supply_layer = "TopMetal2"

# Outline at 53% core utilization, as for the 100 MHz part: the square die is
# at most 3.0 mm a side.
[[goal]]
figure = "die_area_um2"
max = 9000000

# filled chip
[decks]
density = true
