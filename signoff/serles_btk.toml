# Serles-BTK sign-off configuration: what follows the implementation
include = ["signoff/serles_btk.limits.toml", "signoff/serles_btk_chip.toml"]
design = "design.json"

# modes, each from its own constraints at the 100 MHz core clock
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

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
synth = "build/serles_btk/synth/synth.v"
def = "build/serles_btk/layout/12_fill.def"
gds = "build/serles_btk/final/serles_btk.gds"

# hand-off views, built by make views from the final layout
[[rebuilt]]
committed = "views/*.lib"
built = "build/serles_btk/views/*.lib"

[[rebuilt]]
committed = "views/*.lef"
built = "build/serles_btk/views/*.lef"
