# Clock trees, then timing repair against the propagated clocks
source flow/setup.tcl
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc find_one {pattern} {
  set found [lsearch -all -inline [lmap inst [$::block getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "cts: [llength $found] instances match $pattern"
  }
  return [$::block findInst [lindex $found 0]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# mean place of the loads of a net, in database units
proc load_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [centre [$iterm getInst]] ix iy
    incr x $ix
    incr y $iy
    incr count
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc move_to {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Group gates at the centre of their regions
#
# Synthesis leaves the six gates beside the test controller in the north
# west, whatever their flops' places. Each goes to the mean place of its
# loads, so that its region tree starts in the middle of the region. The
# pixel and SPI clock muxes sit beside their gate copies.
set gate_names {
  u_core.u_test_ctrl.u_group_gate0.u_cell
  u_core.u_test_ctrl.u_group_gate1.u_cell
  u_core.u_test_ctrl.u_group_gate2.u_cell
  u_core.u_test_ctrl.u_group_gate3.u_cell
  u_core.u_test_ctrl.u_pix_gate.u_cell
  u_core.u_test_ctrl.u_spi_gate.u_cell
}
set gate_muxes {
  u_core.u_test_ctrl.u_pix_gate.u_cell u_core.u_test_ctrl.u_pix_mux.u_cell
  u_core.u_test_ctrl.u_spi_gate.u_cell u_core.u_test_ctrl.u_spi_mux.u_cell
}
foreach name $gate_names {
  set gate [$block findInst $name]
  if {$gate eq "NULL" || ![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
    error "cts: no clock gate $name"
  }
  lassign [load_centre [[$gate findITerm GCLK] getNet]] x y
  move_to $gate $x $y
  puts [format "cts: %s at %.1f %.1f with %d loads" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]]
}
foreach {gate_name mux_name} $gate_muxes {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    error "cts: no clock mux $mux_name"
  }
  lassign [centre [$block findInst $gate_name]] x y
  move_to $mux [expr {$x - 10 * $dbu}] $y
}

# Report clock branch at the east pads
#
# The divider of rpt_clk and the inverter that clocks the falling-edge
# report flops are moved beside the rpt_clk pad, together with the cells
# between the divider and the pad, so that the forwarded clock and the
# report data start next to the report flops. The tree builder balances
# both against the rest of group 3.
set rpt_pad [$block findInst u_pad_rpt_clk]
set divider [find_one {u_core.u_report.half_rate*}]
lassign [centre $rpt_pad] pad_x pad_y
set core [$block getCoreArea]
set branch_x [expr {[$core xMax] - 30 * $dbu}]
set branch_y $pad_y
set path_cells {}
set net [[$rpt_pad findITerm c2p] getNet]
while {1} {
  set iterm [driver $net]
  if {$iterm eq ""} {
    error "cts: the rpt_clk pad has no driver"
  }
  set inst [$iterm getInst]
  if {$inst eq $divider} {
    break
  }
  lappend path_cells $inst
  set input ""
  foreach candidate [$inst getITerms] {
    if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
      set input $candidate
    }
  }
  set net [$input getNet]
}
move_to $divider $branch_x $branch_y
set step 0
foreach inst $path_cells {
  incr step
  move_to $inst [expr {$branch_x + 6 * $step * $dbu}] $branch_y
}

# The falling-edge report flops hang on one inverter from group 3.
set group3_clock [[[$block findInst u_core.u_test_ctrl.u_group_gate3.u_cell] findITerm GCLK] getNet]
set report_inverter ""
foreach iterm [$group3_clock getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    set report_inverter $inst
  }
}
if {$report_inverter eq ""} {
  error "cts: no inverter for the report flops on group 3"
}
move_to $report_inverter [expr {$branch_x - 6 * $dbu}] $branch_y
puts "cts: divider [$divider getName], [llength $path_cells] cells to the pad and inverter [$report_inverter getName] at the rpt_clk pad"

# The moves leave long nets back to the report logic. The path from the
# divider to the pad is a clock path in the functional mode, which timing
# repair never sees, so its slew is mended here.
detailed_placement
estimate_parasitics -placement
repair_design_free
detailed_placement
check_placement

# Reset trees
#
# In test mode every flop is reset straight from rst_n through the bypass
# muxes, and the recovery check of that path spans one clock period. The
# repairs of placement left long chains of buffers on these nets, so they
# are taken out and each net is buffered again as a tree for timing.
proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    lappend found [$inst getName]
    lappend found {*}[buffers_below [[$inst findITerm X] getNet]]
  }
  return $found
}
set reset_drivers {
  u_pad_rst_n/p2c
  u_core.u_test_ctrl.u_core_reset.u_bypass.u_cell/X
  u_core.u_test_ctrl.u_pix_reset.u_bypass.u_cell/X
  u_core.u_test_ctrl.u_spi_reset_mux.u_cell/X
}
set reset_buffers {}
foreach pin $reset_drivers {
  regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "cts: no reset driver $inst_name"
  }
  lappend reset_buffers {*}[buffers_below [[$inst findITerm $pin_name] getNet]]
}
puts "cts: [llength $reset_buffers] buffers taken off the reset nets"
if {[llength $reset_buffers] > 0} {
  remove_buffers {*}$reset_buffers
}
estimate_parasitics -placement
foreach pin $reset_drivers {
  rsz::fully_rebuffer [get_pins $pin]
}
repair_design_free
detailed_placement
check_placement

# Clock trunk
#
# The core clock enters at the south-west corner. Its trunk runs north from
# the pad to the channel between the two lowest maps, east along it to the
# channel beside the map column, north there to the channel between the
# macros nearest the core's middle height, and east to a buffer near the
# core centre. Buffers stand at equal steps along that way, and the tree
# builder starts below the last one.
proc box_um {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
}
set macros_placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros_placed $inst
  }
}
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}] \
  core_left core_bottom core_right core_top
set centre_x [expr {($core_left + $core_right) / 2}]
set centre_y [expr {($core_bottom + $core_top) / 2}]

# Middle height of the gap between macros that a vertical line at x crosses
# nearest the height y, among gaps wide enough for buffers
proc channel_y {x y} {
  set spans [list [list $::core_bottom $::core_bottom] [list $::core_top $::core_top]]
  foreach inst $::macros_placed {
    lassign [box_um $inst] left bottom right top
    if {$left <= $x && $right >= $x} {
      lappend spans [list $bottom $top]
    }
  }
  set spans [lsort -real -index 0 $spans]
  set best $y
  set nearest Inf
  for {set i 0} {$i < [llength $spans] - 1} {incr i} {
    set gap_bottom [lindex $spans $i 1]
    set gap_top [lindex $spans [expr {$i + 1}] 0]
    if {$gap_top - $gap_bottom < 40.0} {
      continue
    }
    set middle [expr {max($gap_bottom + 20.0, min($gap_top - 20.0, $y))}]
    if {abs($middle - $y) < $nearest} {
      set nearest [expr {abs($middle - $y)}]
      set best $middle
    }
  }
  return $best
}

# channel east of the map column
set map_left $core_right
set map_right 0
foreach inst $macros_placed {
  if {[string match *u_map* [$inst getName]]} {
    lassign [box_um $inst] left bottom right top
    set map_left [expr {min($map_left, $left)}]
    set map_right [expr {max($map_right, $right)}]
  }
}
set next_left $core_right
foreach inst $macros_placed {
  set left [lindex [box_um $inst] 0]
  if {$left > $map_right} {
    set next_left [expr {min($next_left, $left)}]
  }
}
set channel_x [expr {($map_right + $next_left) / 2}]
set map_channel_y [channel_y [expr {($map_left + $map_right) / 2}] $core_bottom]
set trunk_y [channel_y $centre_x $centre_y]

set clock_pad [$block findInst u_pad_clk]
lassign [box_um $clock_pad] pad_left pad_bottom pad_right pad_top
set corners [list \
  [list [expr {($pad_left + $pad_right) / 2}] $pad_top] \
  [list [expr {($pad_left + $pad_right) / 2}] $map_channel_y] \
  [list $channel_x $map_channel_y] \
  [list $channel_x $trunk_y] \
  [list $centre_x $trunk_y]]

# Points at equal steps along the way, the last at its end. The wire of a
# step adds little beside a buffer's own delay, so the steps are long.
set trunk_step 700.0
set length 0.0
for {set i 1} {$i < [llength $corners]} {incr i} {
  lassign [lindex $corners [expr {$i - 1}]] x0 y0
  lassign [lindex $corners $i] x1 y1
  set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set stages [expr {int(ceil($length / $trunk_step))}]
set points {}
for {set k 1} {$k <= $stages} {incr k} {
  set distance [expr {$length * $k / $stages}]
  for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners [expr {$i - 1}]] x0 y0
    lassign [lindex $corners $i] x1 y1
    set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $segment + 1e-6 || $i == [llength $corners] - 1} {
      set share [expr {$segment > 0 ? $distance / $segment : 0}]
      lappend points [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
      break
    }
    set distance [expr {$distance - $segment}]
  }
}

# The chain is built from its far end back to the pad: each new buffer
# takes the loads of the pad's net.
set pad_net [[$clock_pad findITerm p2c] getNet]
set loads {}
foreach iterm [$pad_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set trunk_buffer sg13g2_buf_16
set trunk_cells {}
for {set k $stages} {$k >= 1} {incr k -1} {
  set cell [insert_buffer -buffer_cell $trunk_buffer -load_pins $loads \
    -location [lindex $points [expr {$k - 1}]] -buffer_name clock_trunk_$k -net_name clock_trunk_$k]
  set loads [get_pins [get_full_name $cell]/A]
  set trunk_cells [linsert $trunk_cells 0 [get_full_name $cell]]
}
puts [format "cts: trunk of %d buffers over %.0f um, end at %.1f %.1f" $stages $length $centre_x $trunk_y]

# Trunk nets keep to the upper layers at double width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [list [$pad_net getName]]
foreach name $trunk_cells {
  lappend trunk_nets [[[[$block findInst $name] findITerm X] getNet] getName]
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
restrict_net_layers Metal4-Metal5 [get_nets $trunk_nets]
set_dont_touch [get_cells $trunk_cells]
detailed_placement
check_placement

# Tree settings
#
# The cells' fanout limit of 8 binds the tree too, so clusters hold 8 sinks
# at most. The skew bound keeps the builder from spending skew on timing.
# Gates, muxes and the divider are never copied, because the shift clocks
# and the scan chains name them.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set max_skew 0.3
source flow/route_layers.tcl
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 -max_skew $max_skew -apply_ndr half -no_gate_clones

report_cts
global_connect
detailed_placement

# Falling-edge sinks higher in their branches
#
# The clk pad's falling delay is about 0.6 ns longer than its rising one at
# the slow corner. The tree builder balances rising arrivals, so the lockup
# latches, which the falling edge opens, and the report flops behind their
# inverter came 0.4 to 0.6 ns after the other registers and set the core clock
# skew. Each of those clock inputs moves up its branch to the net whose falling
# arrival, with what lies between that input and its registers, comes nearest
# the mean rising arrival of the registers.
#
# A latch is then placed beside that net's driver: left where it was, its wire
# loaded an upper net with half a picofarad and slowed the branch below it by a
# nanosecond. Its scan data wires grow instead, which shift at 25 MHz a group
# can take. The report inverter stays beside its flops and the pad, and a
# buffer beside the upper net's driver takes the long wire to it. The buffer
# and that wire were reckoned at 0.25 ns.
set branch_buffer_delay 0.25
proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc clock_pin_arrival {iterm edge} {
  return [get_property [pin_of $iterm] arrival_max_$edge]
}

proc distance_um {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $::dbu}]
}

# net up the branch above the clock input, its driver within reach, whose
# falling arrival plus the delay below the input lies nearest the target
proc lift_clock_input {input below target reach} {
  set net [$input getNet]
  set driver_iterm [driver $net]
  if {$driver_iterm eq ""} {
    error "cts: the clock of [[$input getInst] getName] has no driver"
  }
  set best_net $net
  set best_error [expr {abs([clock_pin_arrival $driver_iterm fall] - $::fall_offset + $below - $target)}]
  while {1} {
    set buffer [$driver_iterm getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      break
    }
    set net [[$buffer findITerm A] getNet]
    set driver_iterm [driver $net]
    if {$driver_iterm eq ""} {
      break
    }
    if {[distance_um [$driver_iterm getInst] [$input getInst]] > $reach} {
      continue
    }
    # A net that already drives as many loads as the cells' fanout limit
    # allows takes no more.
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8} {
      continue
    }
    set error [expr {abs([clock_pin_arrival $driver_iterm fall] - $::fall_offset + $below - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_net $net
    }
  }
  if {$best_net ne [$input getNet]} {
    $input disconnect
    $input connect $best_net
  }
  return [list $best_net $best_error]
}

# Arrivals in the functional mode alone, since the shift clocks' edges lie
# at their phases
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clock_port [get_ports clk]
set fall_offset [expr {[get_property $clock_port arrival_max_fall] - [get_property $clock_port arrival_max_rise]}]
set arrival_sum 0.0
set arrival_count 0
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
  set arrival_sum [expr {$arrival_sum + [get_property $pin arrival_max_rise]}]
  incr arrival_count
}
if {$arrival_count == 0} {
  error "cts: no rising-edge registers on clk"
}
set target [expr {$arrival_sum / $arrival_count}]
puts [format "cts: mean rising arrival %.3f ns over %d registers" $target $arrival_count]

set latches_moved 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set gate_pin [$inst findITerm GATE_N]
  if {$gate_pin eq "NULL"} {
    continue
  }
  set old_net [$gate_pin getNet]
  lassign [lift_clock_input $gate_pin 0.0 $target Inf] net error
  if {$net ne $old_net} {
    lassign [centre [[driver $net] getInst]] x y
    move_to $inst [expr {$x + 5 * $dbu}] $y
    incr latches_moved
  }
  puts [format "cts: %s on %s, %.3f ns from the mean" [$inst getName] [$net getName] $error]
}
puts "cts: $latches_moved lockup latches moved up their branches"

set report_flop_pin [lindex [$report_inverter getITerms] 0]
foreach iterm [[[$report_inverter findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set report_flop_pin $iterm
  }
}
set inverter_input [$report_inverter findITerm A]
set old_net [$inverter_input getNet]
set below [expr {[clock_pin_arrival $report_flop_pin rise] - [clock_pin_arrival $inverter_input fall] + $branch_buffer_delay}]
lassign [lift_clock_input $inverter_input $below $target Inf] net error
if {$net ne $old_net} {
  set location [lmap value [centre [[driver $net] getInst]] {expr {double($value) / $dbu + 5.0}}]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [pin_of $inverter_input] -location $location \
    -buffer_name report_clock_branch -net_name report_clock_branch
  estimate_parasitics -placement
}
puts [format "cts: report inverter on %s, its flops at %.3f ns against the mean %.3f" [$net getName] \
  [expr {[clock_pin_arrival $report_flop_pin rise] - $fall_offset}] $target]
detailed_placement
check_placement

# Late clock branches
#
# A speed grade can delay the gated clock of registers that take only an
# SRAM's read data and their own state, so that the read path into them
# gains that time. Buffers go in at the gate's output, one by one, until its
# loads see the clock the given time later at the slow corner.
set late_buffers {}
foreach {pattern delay} [setting late_clock_gates {}] {
  foreach gate [$block getInsts] {
    if {![string match $pattern [$gate getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [pin_of $iterm]
      }
    }
    set probe [lindex $loads 0]
    set start [get_property $probe arrival_max_rise]
    lassign [centre $gate] x y
    set count 0
    while {[get_property $probe arrival_max_rise] - $start < $delay && $count < 8} {
      incr count
      set name late_clock_[llength $late_buffers]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -buffer_name $name -net_name $name \
        -location [list [expr {double($x) / $dbu + 3.0 * $count}] [expr {double($y) / $dbu}]]
      lappend late_buffers $name
      estimate_parasitics -placement
    }
    puts [format "cts: %s %.3f ns later through %d buffers" [$gate getName] \
      [expr {[get_property $probe arrival_max_rise] - $start}] $count]
  }
}
if {[llength $late_buffers] > 0} {
  set_dont_touch [get_cells $late_buffers]
  detailed_placement
  check_placement
}

# Propagated clocks and the port budgets that follow them, in every mode
source flow/modes.tcl
estimate_parasitics -placement

puts "cts: before repair"
report_clock_latency -clock clk -corner slow -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min

# Setup first, then hold with margin, over all modes at once. The SRAMs'
# hold into their inputs at the fast corner needs the 0.1 ns margin, which
# also covers the wire changes of routing.
set hold_margin 0.1
repair_timing -setup {*}[setting setup_repair_options -skip_pin_swap]

# Hold repair, kept off the paths that a speed grade names
source flow/hold_free.tcl
report_hold_free_paths "before hold repair"
drop_hold_cells_on_free_paths
keep_hold_free 1
repair_timing -hold -hold_margin $hold_margin
keep_hold_free 0
report_hold_free_paths "after hold repair"
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
puts "cts: after repair"
report_clock_latency -clock clk -corner slow -digits 3
report_clock_skew -clock clk -corner slow -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

write_db $::env(OUT_DB)
