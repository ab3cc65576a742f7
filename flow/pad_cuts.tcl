# Release 1.4: TopVia2 cuts of the pad straps taken off the pads' own pins
#
# Each core supply pad's strap (flow/grid.tcl) was cut down or up to every
# pad pin that lies on the other top layer. The kit's VDD pad joins its
# TopMetal1 and TopMetal2 pins with TopVia2 cuts of its own, and the strap's
# cuts over the same pins fall between them at another pitch, which breaks
# TV2.a and TV2.b. Where the strap lies on a pad pin of its own layer and the
# cut also lies on a pin of the other top layer, the pad already joins the
# two layers there, so we take that cut away. Cuts onto the ring, and onto
# pad pins that have no shape on the strap's layer, stay.
source flow/setup.tcl
set block [ord::get_db_block]
set top_layers {TopMetal1 TopMetal2}
set supply_pads {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc inside {point box} {
  lassign $point x y
  return [expr {$x >= [lindex $box 0] && $x <= [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3]}]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

set removed 0
set kept 0
set pads 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $supply_pads $master]} {
    continue
  }
  incr pads
  set pin_name [dict get $supply_pads $master]
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set pad [box_of [$inst getBBox]]

  # the pad's supply pin shapes on the top metals
  set pins [dict create TopMetal1 {} TopMetal2 {}]
  set transform [$inst getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $top_layers} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      dict lappend pins [$layer getName] [box_of $rect]
    }
  }

  # the strap's wire: a stripe on one top layer with TopVia2 cuts
  set before [list $removed $kept]
  foreach wire [$net getSWires] {
    set stripes {}
    set cuts {}
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via ne "NULL" && [$via getName] eq "TopVia2EWNS"} {
          lappend cuts $box
        }
      } elseif {[[$box getTechLayer] getName] in $top_layers && [$box getWireShapeType] eq "STRIPE"} {
        lappend stripes $box
      }
    }
    if {[llength $stripes] != 1 || [llength $cuts] == 0} {
      continue
    }
    set stripe [lindex $stripes 0]
    set strap_layer [[$stripe getTechLayer] getName]
    set strap [box_of $stripe]
    set joined 0
    foreach shape [dict get $pins $strap_layer] {
      if {[overlaps $strap $shape]} {
        set joined 1
      }
    }
    foreach cut $cuts {
      lassign [$cut getViaXY] x y
      if {![inside [list $x $y] $pad] || ![inside [list $x $y] $strap]} {
        continue
      }
      if {$joined} {
        odb::dbSBox_destroy $cut
        incr removed
      } else {
        incr kept
      }
    }
  }
  puts [format "pad cuts: %s %d taken off, %d kept" [$inst getName] \
    [expr {$removed - [lindex $before 0]}] [expr {$kept - [lindex $before 1]}]]
}
puts "pad cuts: $removed strap cuts taken off pad pins that the pad joins itself, $kept kept on pads, $pads supply pads"
if {$pads == 0} {
  error "pad cuts: no core supply pad found"
}

write_db $::env(OUT_DB)
