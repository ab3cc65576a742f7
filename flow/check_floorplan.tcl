# Placed chip against its floorplan and scan targets
source flow/setup.tcl
source flow/pad_ring.tcl
set block [ord::get_db_block]
set failures 0

proc verdict {ok what} {
  if {$ok} {
    puts "check: pass $what"
  } else {
    puts "check: FAIL $what"
    incr ::failures
  }
}
proc um {dbu} { return [expr {$dbu / 1000.0}] }

# targets
set utilization_target 0.53
set utilization_tolerance 0.06
set halo 20.0
set min_channel 60.0

set core [$block getCoreArea]
set macros {}
set cells {}
set pads {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getType] {
    BLOCK { lappend macros $inst }
    CORE* { lappend cells $inst }
    PAD_INPUT - PAD_OUTPUT - PAD_INOUT - PAD_POWER { lappend pads $inst }
  }
}
verdict [expr {[llength $macros] == 11}] "11 macros ([llength $macros] found)"
verdict [expr {[llength $cells] > 0}] "placed cells ([llength $cells] found)"

# utilization of the core by cells and macros
set area 0.0
foreach inst [concat $macros $cells] {
  set box [$inst getBBox]
  set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  "utilization [format %.1f [expr {100 * $utilization}]]% against [expr {100 * $utilization_target}]%"

# every cell placed, and none inside a macro's keep-out
set unplaced 0
set intruders {}
set keep_outs {}
foreach macro $macros {
  set box [$macro getBBox]
  set margin [expr {round(($halo - 0.01) * 1000)}]
  lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach cell $cells {
  if {![$cell isPlaced]} {
    incr unplaced
    continue
  }
  set box [$cell getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend intruders [$cell getName]
      break
    }
  }
}
verdict [expr {$unplaced == 0}] "every cell placed ($unplaced unplaced)"
verdict [expr {[llength $intruders] == 0}] \
  "no cell within $halo um of a macro ([llength $intruders] inside[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}])"

# Macros: no quarter turn, and the edge with the pins faces a channel of
# rows, not another macro or the core's edge.
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  verdict [expr {[$macro getOrient] in {R0 MX MY R180}}] "$name turned [$macro getOrient], no quarter turn"
  set pin_y 0.0
  set pins 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr pins
  }
  set pin_y [expr {$pin_y / $pins}]
  set facing_up [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2.0}]
  set room [expr {$facing_up ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
    if {$facing_up && [$other_box yMin] >= [$box yMax]} {
      set room [expr {min($room, [$other_box yMin] - [$box yMax])}]
    } elseif {!$facing_up && [$other_box yMax] <= [$box yMin]} {
      set room [expr {min($room, [$box yMin] - [$other_box yMax])}]
    }
  }
  verdict [expr {[um $room] >= $min_channel}] \
    "$name pins face [expr {$facing_up ? "up" : "down"}] onto [format %.0f [um $room]] um of logic"
}

# Channels between facing macros: the nets that leave a channel run out of
# its open ends on the horizontal layers, so its height must hold them at
# the capacity that the router leaves there. An end is open where rows
# stretch at least 100 um beyond it.
source flow/route_layers.tcl
set horizontal_pitch 0.42
set tracks_per_um 0.0
foreach layer {Metal3 Metal5} {
  set tracks_per_um [expr {$tracks_per_um + (1.0 - [dict get $layer_adjustments $layer]) / $horizontal_pitch}]
}
set open_reach 100.0
proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}
proc end_open {x0 x1 y0 y1} {
  set reach [expr {round($::open_reach * 1000)}]
  if {$x1 > $x0} {
    if {$x0 + $reach > [$::core xMax]} { return 0 }
    set span [list $x0 $y0 [expr {$x0 + $reach}] $y1]
  } else {
    if {$x0 - $reach < [$::core xMin]} { return 0 }
    set span [list [expr {$x0 - $reach}] $y0 $x0 $y1]
  }
  lassign $span sx0 sy0 sx1 sy1
  foreach other $::macros {
    set box [$other getBBox]
    if {[$box xMax] > $sx0 && [$box xMin] < $sx1 && [$box yMax] > $sy0 && [$box yMin] < $sy1} {
      return 0
    }
  }
  return 1
}
set channels 0
foreach lower $macros {
  foreach upper $macros {
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    if {[$lower getOrient] ni {MX R180} || [$upper getOrient] ni {R0 MY}} continue
    if {[$lower_box xMin] != [$upper_box xMin] || [$upper_box yMin] <= [$lower_box yMax]} continue
    set between 0
    foreach other $macros {
      set box [$other getBBox]
      if {$other ne $lower && $other ne $upper && [$box xMax] > [$lower_box xMin] && [$box xMin] < [$lower_box xMax] \
          && [$box yMin] >= [$lower_box yMax] && [$box yMax] <= [$upper_box yMin]} {
        set between 1
      }
    }
    if {$between} continue
    incr channels
    set channel [list [$lower_box xMin] [$lower_box yMin] [$lower_box xMax] [$upper_box yMax]]
    set leaving 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} continue
      set in 0
      set out [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {[inside [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $channel]} {
          incr in
        } else {
          incr out
        }
      }
      if {$in > 0 && $out > 0} {
        incr leaving
      }
    }
    set y0 [$lower_box yMax]
    set y1 [$upper_box yMin]
    set ends [expr {[end_open [$lower_box xMin] [expr {[$lower_box xMin] - 1}] $y0 $y1] + [end_open [$lower_box xMax] [expr {[$lower_box xMax] + 1}] $y0 $y1]}]
    set height [um [expr {$y1 - $y0}]]
    set needed [expr {$ends > 0 ? $leaving / ($ends * $tracks_per_um) : Inf}]
    verdict [expr {$height >= $needed}] [format "channel of %s and %s: %.0f um for %d leaving nets through %d open ends (%.0f um needed)" \
      [$lower getName] [$upper getName] $height $leaving $ends $needed]
  }
}
verdict [expr {$channels > 0}] "$channels macro channels found"

# Pads: each on its planned edge, in the planned order.
set die [$block getDieArea]
proc pad_edge {inst} {
  set box [$inst getBBox]
  set die [$::block getDieArea]
  set depth [expr {round(($::bondpad_size + $::sealring_offset + $::pad_depth) * 1000)}]
  if {[$box yMax] <= [$die yMin] + $depth} { return south }
  if {[$box yMin] >= [$die yMax] - $depth} { return north }
  if {[$box xMax] <= [$die xMin] + $depth} { return west }
  if {[$box xMin] >= [$die xMax] - $depth} { return east }
  return core
}
set pad_count 0
foreach edge $pad_edges {
  set planned {}
  foreach group $pad_groups($edge) {
    lappend planned {*}[lindex $group 1]
  }
  set placed {}
  foreach name $planned {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      verdict 0 "pad $name exists"
      continue
    }
    incr pad_count
    set side [pad_edge $inst]
    if {$side ne $edge} {
      verdict 0 "pad $name on the $edge edge, found on $side"
    }
    set box [$inst getBBox]
    lappend placed [list [expr {$edge in {south north} ? [$box xMin] : [$box yMin]}] $name]
  }
  set order [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
  verdict [expr {$order eq $planned}] "$edge pads in the planned order"
}
verdict [expr {$pad_count == 70}] "70 pads planned and placed ($pad_count)"
set signal_pads [lsearch -all -inline -not -regexp [lmap p $pads {$p getName}] {^u_pad_(io)?v(dd|ss)_}]
verdict [expr {[llength $signal_pads] == 52}] "52 signal pads ([llength $signal_pads])"
verdict [expr {[llength $pads] == 70}] "70 pad cells in the netlist ([llength $pads])"

# every supply pin of cells and macros on the core supply, and the grid whole
set unpowered 0
foreach inst [concat $cells $macros] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
verdict [expr {$unpowered == 0}] "supply pins of cells and macros connected ($unpowered open)"
foreach net {VDD VSS} {
  verdict [expr {[catch {check_power_grid -net $net} connected] == 0 && $connected == 1}] "grid of $net connected"
}

# Routing layers of the flow against the specification's rule that signals
# use Metal1 to Metal5. The locked limits no longer name a top layer, since
# every port of the chip stands on its bond pad's TopMetal2.
set top_layer Metal5
set tech [ord::get_db_tech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr {$highest eq $top_layer && [$tech findLayer $lowest] ne "NULL" && \
  [[$tech findLayer $lowest] getRoutingLevel] >= 1}] "signal layers $lowest to $highest, top $top_layer"

# Nets that carry a pad's signal, not inverted, through the buffers and
# inverter pairs of repair, such as the scan_en tree.
proc buffered_nets {net {start_inverted 0}} {
  set found [list [list $net $start_inverted]]
  set seen [dict create "$net $start_inverted" 1]
  for {set i 0} {$i < [llength $found]} {incr i} {
    lassign [lindex $found $i] current inverted
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} continue
      if {[string match sg13g2_buf_* $master]} {
        set out [[$inst findITerm X] getNet]
        set parity $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        set out [[$inst findITerm Y] getNet]
        set parity [expr {!$inverted}]
      } else {
        continue
      }
      if {$out ne "NULL" && ![dict exists $seen "$out $parity"]} {
        dict set seen "$out $parity" 1
        lappend found [list $out $parity]
      }
    }
  }
  return [lmap entry $found {expr {[lindex $entry 1] ? [continue] : [lindex $entry 0]}}]
}

# Scan flops, each enabled by the core's scan enable, which the functional
# clock gates' test enables also take: the scan_en pad's net, or from
# release 1.1 on the AND of it and test_mode right after the pads.
set roots {}
foreach cell $cells {
  if {![string match sg13g2_slgcp* [[$cell getMaster] getName]] || [string match u_core.u_test_ctrl.* [$cell getName]]} continue
  set net [[$cell findITerm SCE] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  lappend roots [list $net $inverted]
}
set roots [lsort -unique $roots]
verdict [expr {[llength $roots] == 1}] "the clock gates' test enables come from one net ([llength $roots] found)"
set scan_enable [buffered_nets {*}[lindex $roots 0]]
set scan 0
set plain {}
set loose 0
set stitched 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
    if {[lsearch -exact $scan_enable [[$cell findITerm SCE] getNet]] < 0} {
      incr loose
    }
  } elseif {[string match sg13g2_dfrbp* $master]} {
    lappend plain [$cell getName]
  }
}
set unscanned [lsearch -all -inline -not -regexp $plain {^u_core\.u_test_ctrl\.phase}]
verdict [expr {$scan > 0 && [llength $unscanned] == 0}] \
  "scan flops: $scan, plain flops outside the phase counter: [llength $unscanned]"
verdict [expr {$loose == 0}] "every scan flop enabled by scan_en ($loose not)"

# Group of a flop by the clock gate that its clock comes from.
proc clock_group {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [$driver getName]
    if {[regexp {u_test_ctrl\.u_group_gate([0-3])\.} $name -> group]} {
      return $group
    }
    if {[regexp {u_test_ctrl\.u_pix_gate\.} $name]} {
      return 0
    }
    if {[regexp {u_test_ctrl\.u_spi_gate\.} $name]} {
      return 3
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^sg13g2_slgcp_} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
}

# Chains: from each scan_in pad through scan flops and lockup latches to its
# scan_out pad, through groups 3, 2, 1 and 0 in that order, with a latch at
# every crossing.
set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set scan_output [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set flops 0
  set latches 0
  set groups {}
  set ended 0
  set steps 0

  # the last flop reaches the pad through its AND with test_mode
  set end_gate [$block findInst scan_out_gate_$chain]
  set gate_reaches_pad 0
  if {$end_gate ne "NULL"} {
    set test_mode_nets [buffered_nets [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]]
    set gated_by_test_mode [expr {[lsearch -exact $test_mode_nets [[$end_gate findITerm B] getNet]] >= 0}]
    foreach reached [buffered_nets [[$end_gate findITerm X] getNet]] {
      if {$reached eq [$scan_output getNet]} {
        set gate_reaches_pad $gated_by_test_mode
      }
    }
  }
  while {$net ne "NULL" && $steps < 100000} {
    incr steps
    set next ""
    foreach reached [buffered_nets $net] {
      if {$reached eq [$scan_output getNet]} {
        set ended 1
      }
      foreach iterm [$reached getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$gate_reaches_pad && $inst eq $end_gate && $pin eq "A"} {
          set ended 1
        }
        if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
          set next $inst
        }
      }
    }
    if {$next eq ""} break
    if {[string match scan_lockup_* [$next getName]]} {
      incr latches
    } else {
      incr flops
      set group [clock_group [[$next findITerm CLK] getNet]]
      if {[lindex $groups end] ne $group} {
        lappend groups $group
      }
    }
    set net [[$next findITerm Q] getNet]
  }
  incr chained $flops
  verdict [expr {$ended && $groups eq {3 2 1 0} && $latches == 3}] \
    "chain $chain: $flops flops, groups $groups, $latches lockup latches, [expr {$ended ? "ends" : "does not end"}] at scan_out"
}
verdict [expr {$chained == $scan}] "every scan flop on a chain ($chained of $scan)"

if {$failures > 0} {
  error "check: $failures failed"
}
puts "check: all passed"
