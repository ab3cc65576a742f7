# Power grid: core ring, TopMetal1 and TopMetal2 mesh, Metal5 over the macros
source flow/setup.tcl

# supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring in the 17 um between the pad cells and the core, fed by the
# core supply pads, and the mesh over the rows.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 3.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# The SRAMs' supply pins run upright on Metal4. Metal5 straps cross them and
# are tied up to the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.4 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Pad straps
#
# Every core supply pad gets a strap of its own from its core-side supply
# pins to its rail's ring, so that current enters the core ring at all ten
# pads and not only through the pad ring's abutted bands. A strap stays on
# the top metals inside its own pad's width, so the signal pins of the pads
# beside it are not covered. It takes the layer of the ring on its side
# where it crosses nothing of another net there, and the other top layer
# otherwise, and moves along the pad to clear the stripes and pad
# connections that are already built.
#
# The workload draws about 50 mA from each rail at the typical corner, and
# 62 mA at 1.25 times. A strap should carry a whole rail's current should
# the other pads' bond wires open, which needs 4.2 um of TopMetal1 at its
# DCCURRENTDENSITY of 15 mA per um. We draw them 20 um wide where the pad
# leaves room, because width also lowers the drop, and the kit asks for
# slits only above 30 um.
set strap_width 20000
set strap_min_width 5000
set supply_pads {sg13g2_IOPadVdd {vdd VDD} sg13g2_IOPadVss {vss VSS}}
set top_layers {TopMetal1 TopMetal2}
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set core [$block getCoreArea]
set via [$tech findVia TopVia2EWNS]
set via_half 950
set via_pitch 1960

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# box from a range across the pad's edge and a range along it
proc edge_box {across low_across high_across low_along high_along} {
  set box [lrepeat 4 0]
  lset box $across $low_across
  lset box [expr {$across + 2}] $high_across
  lset box [expr {1 - $across}] $low_along
  lset box [expr {3 - $across}] $high_along
  return $box
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# TopVia2 cuts at the kit's pitch over the overlap of two shapes, kept
# 10 nm inside it so that centres can snap to the grid
proc add_vias {wire a b} {
  set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
  set y0 [expr {max([lindex $a 1], [lindex $b 1])}]
  set x1 [expr {min([lindex $a 2], [lindex $b 2])}]
  set y1 [expr {min([lindex $a 3], [lindex $b 3])}]
  set columns [expr {($x1 - $x0 - 2 * $::via_half - 20) / $::via_pitch + 1}]
  set rows [expr {($y1 - $y0 - 2 * $::via_half - 20) / $::via_pitch + 1}]
  if {$columns < 1 || $rows < 1} {
    return 0
  }
  set start_x [expr {($x0 + $x1 - ($columns - 1) * $::via_pitch) / 2 / 10 * 10}]
  set start_y [expr {($y0 + $y1 - ($rows - 1) * $::via_pitch) / 2 / 10 * 10}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      odb::dbSBox_create $wire $::via [expr {$start_x + $i * $::via_pitch}] \
        [expr {$start_y + $j * $::via_pitch}] STRIPE
    }
  }
  return [expr {$columns * $rows}]
}

# Shapes on a layer near an area, save the rail's ring and the pad's own
# rail pins: other nets, and the grid's stripes and pad connections.
proc blockages {layer area net pad} {
  set found {}
  foreach other [$::block getNets] {
    if {![$other isSpecial]} {
      continue
    }
    foreach wire [$other getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {$other eq $net && [$box getWireShapeType] eq "RING"} {
          continue
        }
        set shape [box_of $box]
        if {[overlaps $shape $area]} {
          lappend found $shape
        }
      }
    }
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isCore] || ![overlaps [box_of [$inst getBBox]] $area]} {
      continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $net && $inst eq $pad} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
            continue
          }
          set rect [$box getBox]
          $transform apply $rect
          set shape [box_of $rect]
          if {[overlaps $shape $area]} {
            lappend found $shape
          }
        }
      }
    }
  }
  return $found
}

# one strap a core supply pad
set strapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $supply_pads $master]} {
    continue
  }
  lassign [dict get $supply_pads $master] pin_name net_name
  set net [$block findNet $net_name]
  set name [$inst getName]
  set pad [box_of [$inst getBBox]]

  # side of the core that the pad faces, as the axis across the edge and
  # the sign towards the core
  lassign $pad px0 py0 px1 py1
  if {$py1 <= [$core yMin]} {
    set across 1; set inward 1
  } elseif {$py0 >= [$core yMax]} {
    set across 1; set inward -1
  } elseif {$px1 <= [$core xMin]} {
    set across 0; set inward 1
  } else {
    set across 0; set inward -1
  }
  set along [expr {1 - $across}]

  # core-side supply pins of the pad on the top metals, by layer
  set pins [dict create]
  set transform [$inst getTransform]
  set pad_middle [expr {([lindex $pad $across] + [lindex $pad [expr {$across + 2}]]) / 2}]
  foreach mpin [[[$inst findITerm $pin_name] getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $top_layers} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      set shape [box_of $rect]
      set middle [expr {([lindex $shape $across] + [lindex $shape [expr {$across + 2}]]) / 2}]
      if {($middle - $pad_middle) * $inward > 0} {
        dict lappend pins $layer $shape
      }
    }
  }
  if {[dict size $pins] == 0} {
    error "grid: $name has no core-side $pin_name pin on the top metals"
  }

  # ring side that faces the pad
  set ring {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
        continue
      }
      set shape [box_of $box]
      if {[lindex $shape [expr {$along + 2}]] - [lindex $shape $along] <
          [lindex $shape [expr {$across + 2}]] - [lindex $shape $across]} {
        continue
      }
      if {[lindex $shape $along] > [lindex $pad $along] ||
          [lindex $shape [expr {$along + 2}]] < [lindex $pad [expr {$along + 2}]]} {
        continue
      }
      set distance [expr {abs(([lindex $shape $across] + [lindex $shape [expr {$across + 2}]]) / 2 - $pad_middle)}]
      if {$ring eq "" || $distance < $nearest} {
        set ring [list [[$box getTechLayer] getName] $shape]
        set nearest $distance
      }
    }
  }
  if {$ring eq ""} {
    error "grid: no $net_name ring faces $name"
  }
  lassign $ring ring_layer ring_shape

  # layer and place of the strap: the widest clear span along the pad
  set choice {}
  foreach layer [concat $ring_layer [lsearch -all -inline -not $top_layers $ring_layer]] {
    if {[dict exists $pins $layer]} {
      set landing [dict get $pins $layer]
    } else {
      set landing [concat {*}[dict values $pins]]
    }
    set from [expr {$inward > 0 ? [lindex [lsort -real [lmap s $landing {lindex $s $across}]] 0] :
                                  [lindex [lsort -real [lmap s $landing {lindex $s [expr {$across + 2}]}]] end]}]
    set to [expr {$inward > 0 ? [lindex $ring_shape [expr {$across + 2}]] : [lindex $ring_shape $across]}]
    set low [lindex [lsort -integer [lmap s $landing {lindex $s $along}]] 0]
    set high [lindex [lsort -integer [lmap s $landing {lindex $s [expr {$along + 2}]}]] end]
    set low [expr {max($low, [lindex $pad $along])}]
    set high [expr {min($high, [lindex $pad [expr {$along + 2}]])}]
    set spacing [[$tech findLayer $layer] getSpacing]
    set corridor [edge_box $across [expr {min($from, $to) - $spacing}] [expr {max($from, $to) + $spacing}] \
      [expr {$low - $spacing}] [expr {$high + $spacing}]]
    set taken {}
    foreach shape [blockages $layer $corridor $net $inst] {
      lappend taken [list [expr {[lindex $shape $along] - $spacing}] \
        [expr {[lindex $shape [expr {$along + 2}]] + $spacing}]]
    }
    set start $low
    set best {}
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $high $high]]] {
      lassign $span taken_low taken_high
      if {$taken_low > $start} {
        set end [expr {min($taken_low, $high)}]
        if {$best eq "" || $end - $start > [lindex $best 1] - [lindex $best 0]} {
          set best [list $start $end]
        }
      }
      set start [expr {max($start, $taken_high)}]
    }
    if {$best ne "" && [lindex $best 1] - [lindex $best 0] >= $strap_min_width} {
      set choice [list $layer $from $to $best]
      break
    }
  }
  if {$choice eq ""} {
    error "grid: no clear top-metal span from $name to the $net_name ring"
  }
  lassign $choice layer from to best

  set width [expr {min($strap_width, [lindex $best 1] - [lindex $best 0]) / 10 * 10}]
  set centre [expr {([lindex $best 0] + [lindex $best 1]) / 2 / 10 * 10}]
  set strap [edge_box $across [expr {min($from, $to)}] [expr {max($from, $to)}] \
    [expr {$centre - $width / 2}] [expr {$centre - $width / 2 + $width}]]
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire [$tech findLayer $layer] {*}$strap STRIPE

  # cuts down or up to the pad's pins and the ring where they lie on the
  # other top layer
  set cuts 0
  foreach other_layer [lsearch -all -inline -not $top_layers $layer] {
    if {[dict exists $pins $other_layer]} {
      foreach shape [dict get $pins $other_layer] {
        incr cuts [add_vias $wire $strap $shape]
      }
    }
    if {$ring_layer eq $other_layer} {
      incr cuts [add_vias $wire $strap $ring_shape]
    }
  }
  puts [format "grid: strap %s %s %s %.1f um wide, %.1f um long, %d cuts" $name $net_name $layer \
    [expr {$width / 1000.0}] [expr {abs($to - $from) / 1000.0}] $cuts]
  incr strapped
}
set planned [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^u_pad_v(dd|ss)_}]]
if {$strapped != $planned} {
  error "grid: straps for $strapped of $planned core supply pads"
}

write_db $::env(OUT_DB)
