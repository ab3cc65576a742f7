# Serles-BTK release 1.1: the scan_en ECO on the layout of release 1.0
include = ["signoff/serles_btk.limits.toml", "signoff/serles_btk_chip.toml"]
design = "build/serles_btk_eco1/src/design.json"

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
synth = "build/serles_btk_eco1/synth/synth.v"
def = "build/serles_btk_eco1/layout/13_eco1.def"
gds = "build/serles_btk_eco1/final/serles_btk.gds"

# hand-off views of the 1.1 layout
[[rebuilt]]
committed = "views/1.1/*.lib"
built = "build/serles_btk_eco1/views/*.lib"

[[rebuilt]]
committed = "views/1.1/*.lef"
built = "build/serles_btk_eco1/views/*.lef"

# The signed-off 1.0 layout is the start. The new gate takes the place of
# one filler cell in the top row under the scan_en pad; the check counts no
# filler cell as placed logic, so that swap needs no exception.
[frozen]
start = "build/serles_btk/layout/12_fill.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Bounds from the ECO's plan (eco/eco1/README.rst), set before its run.
# Added: the AND gate and one filler in the two sites that the 8-site filler
# leaves beside the 6-site gate. No antenna diode is planned, because the new
# wires run under 100 um. Removed: that filler. Moved and resized: none.
# Rerouted: the scan_en pad net, the test_mode pad net, which gains the
# gate's second input, and the gate's output net.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3
