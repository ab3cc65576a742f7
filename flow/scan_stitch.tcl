# Scan chains stitched by location after global placement
source flow/setup.tcl
set ::block [ord::get_db_block]
set db [ord::get_db]
set ::chain_count 4
set group_order {3 2 1 0}
array unset ::clock_seen

# The group of a gate cell comes from its instance. The pixel and SPI
# domains have their own copies of gates 0 and 3.
proc gate_group {name} {
  if {[regexp {u_test_ctrl\.u_group_gate([0-3])\.} $name -> group]} {
    return $group
  }
  if {[string match *u_test_ctrl.u_pix_gate.* $name]} {
    return 0
  }
  if {[string match *u_test_ctrl.u_spi_gate.* $name]} {
    return 3
  }
  return ""
}

# Walks a clock net back through buffers, inverters and functional clock
# gates to its group gate. Returns the group, the gate's output net and
# whether the clock arrives inverted, or an empty list for a clock that no
# group gate drives (the shift phase counter on clk).
proc clock_group {net} {
  if {[info exists ::clock_seen($net)]} {
    return $::clock_seen($net)
  }
  set inverted 0
  set current $net
  set result {}
  while {1} {
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set group [gate_group [$inst getName]]
    if {$group ne ""} {
      set result [list $group $current $inverted]
      break
    }
    switch -glob $master {
      sg13g2_buf_* - sg13g2_dlygate* { set input A }
      sg13g2_inv_* {
        set input A
        set inverted [expr {!$inverted}]
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set input CLK }
      sg13g2_IOPad* { break }
      default {
        error "stitch: clock net [$net getName] passes [$inst getName] ($master)"
      }
    }
    set current [[$inst findITerm $input] getNet]
    if {$current eq "NULL"} {
      break
    }
  }
  set ::clock_seen($net) $result
  return $result
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nearest-neighbour order of flops, from a point
proc nearest_order {flops x y} {
  set left {}
  foreach flop $flops {
    lappend left [list $flop {*}[center $flop]]
  }
  set order {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set i 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    lassign [lindex $left $best] flop x y
    lappend order $flop
    set left [lreplace $left $best $best]
  }
  return $order
}

# Splits a count into four shares that differ by one at most. The extra
# flops go round the chains from where the last group left off, so the
# chains also end up within one flop of each other.
proc shares {count} {
  set base [expr {$count / $::chain_count}]
  set result {}
  for {set c 0} {$c < $::chain_count} {incr c} {
    lappend result $base
  }
  for {set i 0} {$i < $count % $::chain_count} {incr i} {
    set c [expr {($::share_offset + $i) % $::chain_count}]
    lset result $c [expr {[lindex $result $c] + 1}]
  }
  set ::share_offset [expr {($::share_offset + $count) % $::chain_count}]
  return $result
}
set ::share_offset 0

# output net of a flop, made when the flop drives nothing
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc is_first_stage {inst} {
  return [string match *.first_stage* [$inst getName]]
}

# scan flops by group, falling-edge flops apart
set plain 0
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[$inst findITerm SCD] eq "NULL"} {
    if {[regexp {^sg13g2_(df|dll|dlh)} [$master getName]]} {
      incr plain
    }
    continue
  }
  set source [clock_group [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    error "stitch: [$inst getName] is clocked by no group gate"
  }
  lassign $source group root inverted
  set clock_root($inst) $root
  if {$inverted} {
    lappend falling($group) $inst
  } else {
    lappend rising($group) $inst
  }
}
foreach group $group_order {
  foreach kind {falling rising} {
    if {![info exists ${kind}($group)]} {
      set ${kind}($group) {}
    }
  }
  puts "stitch: group $group has [llength $rising($group)] rising-edge and [llength $falling($group)] falling-edge flops"
}
puts "stitch: $plain plain flops and latches stay out of the chains"

# Chains are numbered by their scan_in pad, and the chain whose pad lies
# furthest west takes the western strip of every group.
set pad_x {}
for {set c 0} {$c < $::chain_count} {incr c} {
  set pad($c) [$::block findInst u_pad_scan_in_$c]
  set out_pad($c) [$::block findInst u_pad_scan_out_$c]
  if {$pad($c) eq "NULL" || $out_pad($c) eq "NULL"} {
    error "stitch: no scan pads for chain $c"
  }
  lappend pad_x [list $c [lindex [center $pad($c)] 0]]
}
set ::strip_chains [lmap entry [lsort -integer -index 1 $pad_x] {lindex $entry 0}]

proc split_strips {flops counts axis} {
  set sorted [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [center $flop] $axis]}]]
  set start 0
  foreach c $::strip_chains {
    set count [lindex $counts $c]
    set strip($c) [lmap entry [lrange $sorted $start [expr {$start + $count - 1}]] {lindex $entry 0}]
    incr start $count
  }
  return [array get strip]
}

# Each chain runs from its scan_in pad through a quarter of every group.
# The falling-edge flops come first in their segment, because they shift
# half a clock after the rising-edge flops of the same group.
for {set c 0} {$c < $::chain_count} {incr c} {
  set chain($c) {}
  set segments($c) {}
}
set moved_ends 0
foreach group $group_order {
  set total [shares [expr {[llength $rising($group)] + [llength $falling($group)]}]]
  set falling_counts {}
  for {set c 0} {$c < $::chain_count} {incr c} {
    lappend falling_counts [expr {[llength $falling($group)] / $::chain_count + ($c < [llength $falling($group)] % $::chain_count)}]
  }
  set rising_counts [lmap t $total f $falling_counts {expr {$t - $f}}]
  array set falling_strip [split_strips $falling($group) $falling_counts 1]
  array set rising_strip [split_strips $rising($group) $rising_counts 0]
  for {set c 0} {$c < $::chain_count} {incr c} {
    if {[llength $chain($c)] == 0} {
      lassign [center $pad($c)] x y
    } else {
      lassign [center [lindex $chain($c) end]] x y
    }
    set segment [nearest_order $falling_strip($c) $x $y]
    if {[llength $segment] > 0} {
      lassign [center [lindex $segment end]] x y
    }
    lappend segment {*}[nearest_order $rising_strip($c) $x $y]

    # A segment never ends on the first stage of a synchronizer: the
    # nearest flop that is not one moves to the end.
    if {[llength $segment] > 1 && [is_first_stage [lindex $segment end]]} {
      lassign [center [lindex $segment end]] x y
      set best -1
      set best_distance -1
      for {set i 0} {$i < [llength $segment] - 1} {incr i} {
        set flop [lindex $segment $i]
        if {[is_first_stage $flop]} {
          continue
        }
        lassign [center $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      if {$best >= 0} {
        set flop [lindex $segment $best]
        set segment [lreplace $segment $best $best]
        lappend segment $flop
        incr moved_ends
      }
    }
    lappend chain($c) {*}$segment
    lappend segments($c) [list $group $segment]
  }
  array unset falling_strip
  array unset rising_strip
}
puts "stitch: $moved_ends segment ends moved off a synchronizer's first stage"

# Lockup latch at each crossing, beside the last flop of the launching
# group and on that group's clock. It is open while that clock is low, so it
# holds the bit for the capturing group through the launching pulse.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
if {$latch_master eq "NULL" || $tie_master eq "NULL"} {
  error "stitch: no lockup latch or tie cell in the libraries"
}
set and_master [$db findMaster sg13g2_and2_1]
set test_mode_net [[[$::block findInst u_pad_test_mode] findITerm p2c] getNet]
if {$and_master eq "NULL" || $test_mode_net eq "NULL"} {
  error "stitch: no AND cell or test_mode net for the scan outputs"
}
set scan_chains $::env(OUT_CHAINS)
set listing [open $scan_chains w]
puts $listing "# chain position instance group"
set latches 0
for {set c 0} {$c < $::chain_count} {incr c} {
  set previous [[$pad($c) findITerm p2c] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $::block scan_in_core_$c]
    [$pad($c) findITerm p2c] connect $previous
  }
  set position 0
  set last_group ""
  foreach entry $segments($c) {
    lassign $entry group segment
    if {[llength $segment] == 0} {
      continue
    }
    if {$last_group ne ""} {
      set name scan_lockup_${c}_g${last_group}
      set latch [odb::dbInst_create $::block $latch_master $name]
      set tie [odb::dbInst_create $::block $tie_master ${name}_tie]
      lassign [center $launch] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set high [odb::dbNet_create $::block ${name}_high]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $clock_root($launch)
      set previous [odb::dbNet_create $::block ${name}_q]
      [$latch findITerm Q] connect $previous
      puts $listing "$c $position $name latch"
      incr position
      incr latches
    }
    foreach flop $segment {
      set scan_input [$flop findITerm SCD]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [output_net $flop]
      puts $listing "$c $position [$flop getName] $group"
      incr position
    }
    set last_group $group
    set launch [lindex $segment end]
  }

  # The core's scan_out is tied low in the RTL. The pad now takes the chain's
  # last flop through an AND with test_mode, so in functional mode it stays 0
  # as in the RTL, even when the last flop has no reset and powers up unknown.
  set gate [odb::dbInst_create $::block $and_master scan_out_gate_$c]
  lassign [center $launch] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  set gated [odb::dbNet_create $::block scan_out_core_$c]
  [$gate findITerm X] connect $gated
  set out_pin [$out_pad($c) findITerm c2p]
  $out_pin disconnect
  $out_pin connect $gated
  puts "stitch: chain $c of [llength $chain($c)] flops, [join [lmap entry $segments($c) {llength [lindex $entry 1]}] {, }] in groups [join $group_order {, }]"
}
close $listing
puts "stitch: $latches lockup latches, chains listed in $scan_chains"

# supplies and legal places of the new cells, and buffers on the new nets
global_connect
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_design_free
detailed_placement
check_placement
global_connect

write_db $::env(OUT_DB)
