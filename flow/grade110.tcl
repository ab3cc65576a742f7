# Stage settings of the 110 MHz grade

# core period in ns, which flow/grade110.mk hands to the constraints
set stage_settings(core_period) 9.091

# floorplan: the core and die of the 100 MHz part
set stage_settings(core_width) 2257.92
set stage_settings(core_height) 2260.44

# placement: halos blocked before global placement, and the map words
# captured beside their macros as the BIST flags are
set stage_settings(halo_blockages) 1
set stage_settings(capture_registers) {u_core.u_*_collar.mismatch* u_core.u_correction.map_word_q*}

# The moment SRAMs hold a record's bits 64k to 64k + 63 in u_moment<k>, and
# three sums cross from one SRAM to the next: bits 39 to 70, 101 to 140 and
# 177 to 214. Mirrored in x, the upper SRAM of each pair meets its neighbour
# at the same end of the stack, so that each carry chain stays at one end
# instead of running from one end of a channel round to the other.
set stage_settings(macro_orientations) {u_moment1 MY u_moment3 MY}

# setup repair may swap pins and rebuild logic cones, which the equivalence
# check follows
set stage_settings(setup_repair_options) {}

# tree stage: hold repair kept off the moment SRAMs' read-to-write paths
set stage_settings(hold_free_paths) {u_core.u_moment*.g_256x64.u_macro A_DOUT* A_DIN*}

# The map collars' compare flags take only the SRAM's read data and their
# own state. Their gated clock comes 0.4 ns late, which the read path of
# 7.7 ns and three cells into them needs at 9.091 ns.
set stage_settings(late_clock_gates) {u_core.u_map*_collar.u_gate_compare.u_cell 0.4}
