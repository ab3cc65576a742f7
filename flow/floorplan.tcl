# Die, core and rows
source flow/setup.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)

# The core is sized for 53% utilization by the cells and macros of the
# routed layout. Scan flops, the clock tree, design repair and hold buffers
# grow the synthesized cell area by about a quarter (1.27 times from
# synthesis to the sign-off ECO in the run route-3, with the clock gates).
# Pads are counted in neither.
set utilization 0.53
set cell_growth 1.27
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  switch [$master getType] {
    BLOCK { set macro_area [expr {$macro_area + $area}] }
    CORE { set cell_area [expr {$cell_area + $area}] }
  }
}

# Square core on the site grid. Each side of the die adds the core ring,
# the pad cells, the bond pads and the seal ring with its offset.
set site_width 0.48
set row_height 3.78
set side [expr {sqrt(($cell_area * $cell_growth + $macro_area) / $utilization)}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]

# A speed grade keeps the core, and so the die, of the released layout.
set core_width [setting core_width $core_width]
set core_height [setting core_height $core_height]
set margin 337.0
set die_side [expr {max($core_width, $core_height) + 2 * $margin}]

# The die also holds the longest edge of pads, between its corner cells.
source flow/pad_ring.tcl
set group_space 40.0
foreach edge $pad_edges {
  set length [expr {2 * ($bondpad_size + $sealring_offset + $pad_depth)}]
  foreach group $pad_groups($edge) {
    set length [expr {$length + [pad_group_length [lindex $group 1]] + $group_space}]
  }
  set die_side [expr {max($die_side, $length)}]
}
set die_side [expr {ceil($die_side / 10.0) * 10.0}]
set core_x [expr {round(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, die $die_side um"

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Tracks on the cells' grid: 0.48 um across and 0.42 um along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

write_db $::env(OUT_DB)
