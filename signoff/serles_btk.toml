# Serles-BTK sign-off configuration: what follows the implementation
include = ["signoff/serles_btk.limits.toml", "signoff/serles_btk_chip.toml"]
design = "design.json"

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
