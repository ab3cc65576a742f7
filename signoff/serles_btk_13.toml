# Serles-BTK release 1.3 at 100 MHz: a new layout with the RTL and constraints
# of release 1.3
include = ["signoff/serles_btk.limits.toml", "signoff/serles_btk_chip.toml"]
design = "build/serles_btk_13/src/design.json"

# modes, each from its own constraints at the 100 MHz core clock, with clk
# timed at 45 to 55% duty
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_DUTY_MIN = "45" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_DUTY_MIN = "45" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CLK_DUTY_MIN = "45" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CLK_DUTY_MIN = "45" }

# Power and IR drop are judged on the dense windows of the workload run,
# after the maps have been loaded over SPI (windows 2 to 4 of
# +test=workload). Each rail is fed at its pins on the five core supply bond
# pads, which the check takes by itself, so no sources are listed.
[power]
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 11070000
to_ns = 11776000

[files]
synth = "build/serles_btk_13/synth/synth.v"
def = "build/serles_btk_13/layout/12_fill.def"
gds = "build/serles_btk_13/final/serles_btk.gds"

# hand-off views of the 1.3 layout at 100 MHz
[[rebuilt]]
committed = "views/1.3/*.lib"
built = "build/serles_btk_13/views/*.lib"

[[rebuilt]]
committed = "views/1.3/*.lef"
built = "build/serles_btk_13/views/*.lef"
