# Macro placement from the data flow, and rows cut around the macros
source flow/setup.tcl
set block [ord::get_db_block]

# Each SRAM is found by its role in the instance path. Every pin of an SRAM
# lies on its bottom edge in R0, so R0 faces the pins down and MX faces them up.
proc find_macro {role} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp "(^|\\.)${role}(\\.|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances for $role"
  }
  return [lindex $found 0]
}

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set core_width [expr {[$core dx] / 1000.0}]
set core_height [expr {[$core dy] / 1000.0}]
set site_width 0.48
set row_height 3.78

# Places a macro with its lower left corner at x y from the core's corner,
# on the site and row grid.
proc put_macro {role x y orientation} {
  set inst [find_macro $role]
  set turned [setting macro_orientations {}]
  if {[dict exists $turned $role]} {
    set orientation [dict get $turned $role]
  }
  set x [expr {$::core_x + round($x / $::site_width) * $::site_width}]
  set y [expr {$::core_y + round($y / $::row_height) * $::row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMax] > [$::core xMax] || [$box yMax] > [$::core yMax]} {
    error "macros: $role runs out of the core"
  }
  return $inst
}
proc macro_width {role} { return [expr {[[[find_macro $role] getMaster] getWidth] / 1000.0}] }
proc macro_height {role} { return [expr {[[[find_macro $role] getMaster] getHeight] / 1000.0}] }

# Spacing in um. The channel heights follow from the nets that leave each
# channel through its open end on the horizontal layers, Metal3 and Metal5,
# at 0.42 um pitch with the router's layer adjustments (about 3.7 usable
# tracks per um), and from the cells that the channel holds. On the layout
# with the moment SRAMs beside the map column, 329 and 317 nets left the two
# map channels and 593 and 755 the two moment channels (doc/spec.rst,
# Floorplan and clocking).
set edge_margin 20.0
set column_space 60.0
set pair_space 40.0
set map_channel 160.0
set moment_channel 210.0
set filter_band 200.0
set east_strip 120.0
set north_band 300.0

# West column: the maps as two facing pairs, each pair around the channel
# that holds its correction logic. The lower pair sits next to the sensor pads.
set map_height [macro_height u_map0]
set x $edge_margin
set y $edge_margin
put_macro u_map0 $x $y MX
put_macro u_map1 $x [expr {$y + $map_height + $map_channel}] R0
set y [expr {$y + 2 * $map_height + $map_channel + $pair_space}]
put_macro u_map2 $x $y MX
put_macro u_map3 $x [expr {$y + $map_height + $map_channel}] R0

# South edge: line buffer and background table, pins up to the filter and
# background logic.
set centre_x [expr {$edge_margin + [macro_width u_map0] + $column_space}]
put_macro u_linebuf $centre_x $edge_margin MX
put_macro u_bgtable [expr {$centre_x + [macro_width u_linebuf] + $column_space}] $edge_margin MX

# Label RAM over the filter band, pins down to the spot filter and labeler,
# flush with the east end of the line buffer so that the lower map channel
# opens onto rows.
set y [expr {$edge_margin + [macro_height u_linebuf] + $filter_band}]
put_macro u_labelrow [expr {$centre_x + [macro_width u_linebuf] - [macro_width u_labelrow]}] $y R0

# East side: the moment SRAMs as two facing pairs under the band of track
# logic along the north edge, with the moment and readout logic in the
# channel of each pair. A strip of rows east of them keeps the channels open
# at both ends, and the open core between them and the map column takes the
# labeler, the background and the readout.
set moment_height [macro_height u_moment0]
set x [expr {$core_width - $edge_margin - $east_strip - [macro_width u_moment0]}]
set top [expr {$core_height - $edge_margin - $north_band}]
set y [expr {$top - 4 * $moment_height - 2 * $moment_channel - $pair_space}]
put_macro u_moment0 $x $y MX
put_macro u_moment1 $x [expr {$y + $moment_height + $moment_channel}] R0
set y [expr {$y + 2 * $moment_height + $moment_channel + $pair_space}]
put_macro u_moment2 $x $y MX
put_macro u_moment3 $x [expr {$y + $moment_height + $moment_channel}] R0

# Keep-outs: no rows within the halo of a macro.
set halo 20.0
cut_rows -halo_width_x $halo -halo_width_y $halo

write_db $::env(OUT_DB)
