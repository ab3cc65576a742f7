# Serles-BTK release 1.4 at 100 MHz: the 1.3 layout with the pad straps' cuts
# mended, and the bench cases of release 1.4
include = ["signoff/serles_btk.limits.toml", "signoff/serles_btk_chip.toml"]
design = "build/serles_btk_14/src/design.json"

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
def = "build/serles_btk_14/layout/13_cuts.def"
gds = "build/serles_btk_14/final/serles_btk.gds"

# hand-off views, which the change leaves equal to those of 1.3
[[rebuilt]]
committed = "views/1.3/*.lib"
built = "build/serles_btk_14/views/*.lib"

[[rebuilt]]
committed = "views/1.3/*.lef"
built = "build/serles_btk_14/views/*.lef"

# The signed-off 1.3 layout is the start. Only the VDD net changes: the pad
# straps' TopVia2 cuts over the VDD pads' own pins are taken away, with their
# TopMetal1 and TopMetal2 enclosures, and no cell, wire or other cut moves.
[frozen]
start = "build/serles_btk_13/layout/12_fill.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
          "TopMetal1", "TopVia2", "TopMetal2"]
except = ["VDD"]
reason = "the VDD pad straps lose their cuts over the VDD pads' own pins, and nothing else of the net changes"

# Bounds from the plan of the change (eco/r14/README.rst):
# no cell is added, removed, moved or resized, and only the VDD net is
# wired anew.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1

# The two one-line faults that the bench cases of release 1.4 were written
# for. Each is planted in the released RTL, and the patched copy of the
# sources is made again from it.
[[fault]]
patch = "eco/r14/faults/track_assoc_dy_sign.patch"
build = "make r14-sources"
fails = "bench"

[[fault]]
patch = "eco/r14/faults/track_unit_window_open.patch"
build = "make r14-sources"
fails = "bench"
