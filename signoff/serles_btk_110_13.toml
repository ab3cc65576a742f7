# Serles-BTK release 1.3 at 110 MHz: a new layout of the grade with the RTL
# and constraints of release 1.3
include = ["signoff/serles_btk_110.limits.toml", "signoff/serles_btk_chip.toml"]
design = "build/serles_btk_110_13/src/design.json"

# The final netlist of a grade layout once simulated about ten times slower
# than the 100 MHz part's (runs/signoff-5.rst), so every time-out is tripled.
patience = 3

# modes, each from the constraints of the 100 MHz part at the grade's core
# period, with clk timed at 45 to 55% duty
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "9.091", CLK_DUTY_MIN = "45" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "9.091", CLK_DUTY_MIN = "45" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD = "9.091", CLK_DUTY_MIN = "45" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CORE_PERIOD = "9.091", CLK_DUTY_MIN = "45" }

# Power and IR drop are judged on windows 2 to 4 of +test=workload, from the
# performance counter clear after window 1 to the last pixel of window 4,
# rounded inward to whole microseconds. Both ends are set by the SPI and pixel
# clocks, so the run at 9.091 ns gives the times of the 100 MHz part (run
# bench-110).
[power]
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 11070000
to_ns = 11776000

[files]
synth = "build/serles_btk_110_13/synth/synth.v"
def = "build/serles_btk_110_13/layout/12_fill.def"
gds = "build/serles_btk_110_13/final/serles_btk.gds"

# hand-off views of the grade
[[rebuilt]]
committed = "views/1.3-110/*.lib"
built = "build/serles_btk_110_13/views/*.lib"

[[rebuilt]]
committed = "views/1.3-110/*.lef"
built = "build/serles_btk_110_13/views/*.lef"
