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

# spacing in um
set edge_margin 20.0
set column_space 40.0
set macro_space 30.0
set map_channel 130.0
set moment_channel 110.0
set filter_band 200.0

# West column: the maps as two facing pairs, each pair around the channel
# that holds its correction logic. The lower pair sits next to the sensor pads.
set map_height [macro_height u_map0]
set x $edge_margin
set y $edge_margin
put_macro u_map0 $x $y MX
put_macro u_map1 $x [expr {$y + $map_height + $map_channel}] R0
set y [expr {$y + 2 * $map_height + $map_channel + $column_space}]
put_macro u_map2 $x $y MX
put_macro u_map3 $x [expr {$y + $map_height + $map_channel}] R0

# South edge: line buffer and background table, pins up to the filter and
# background logic.
set centre_x [expr {$edge_margin + [macro_width u_map0] + $column_space}]
put_macro u_linebuf $centre_x $edge_margin MX
put_macro u_bgtable [expr {$centre_x + [macro_width u_linebuf] + $macro_space}] $edge_margin MX

# Label RAM over the filter band, pins down to the labeler logic.
set y [expr {$edge_margin + [macro_height u_linebuf] + $filter_band}]
put_macro u_labelrow $centre_x $y R0

# Centre: the moment SRAMs as two facing pairs, the moment and readout logic
# in the channel of each pair.
set moment_height [macro_height u_moment0]
set y [expr {$y + [macro_height u_labelrow] + $column_space}]
put_macro u_moment0 $centre_x $y MX
put_macro u_moment1 $centre_x [expr {$y + $moment_height + $moment_channel}] R0
set y [expr {$y + 2 * $moment_height + $moment_channel + $column_space}]
put_macro u_moment2 $centre_x $y MX
put_macro u_moment3 $centre_x [expr {$y + $moment_height + $moment_channel}] R0

# Keep-outs: no rows within the halo of a macro.
set halo 20.0
cut_rows -halo_width_x $halo -halo_width_y $halo

write_db $::env(OUT_DB)
