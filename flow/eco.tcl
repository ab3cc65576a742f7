# Sign-off ECO on the routed layout
source flow/setup.tcl
source flow/modes.tcl
source flow/route_layers.tcl
source flow/extract.tcl
source flow/hold_free.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

extract_corners
puts "eco: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Pins and places of every net, to find the nets that the changes touch
proc net_shape {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getOrient]/[$inst getLocation]"
  }
  return [lsort $pins]
}
proc note_nets {} {
  array unset ::before
  foreach net [[ord::get_db_block] getNets] {
    set ::before([$net getName]) [net_shape $net]
  }
  global_route -start_incremental
}

# Nets whose pins changed or moved lose their wires, and are routed again.
proc route_changed_nets {} {
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![info exists ::before($name)] || $::before($name) ne [net_shape $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "eco: $rerouted nets to route again"
  global_route -end_incremental

  set time_limit $::env(ROUTE_TIME_LIMIT)
  detailed_route -output_drc $::env(OUT_DRC) -droute_time_limit $time_limit -verbose 1
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route -output_drc $::env(OUT_DRC) -droute_time_limit $time_limit -verbose 1
  global_connect
}

note_nets

# Clock sinks behind a detour
#
# A leaf net whose route detours round a macro corner reaches some of its
# sinks with a slow edge (0.31 ns at the slow corner where the rest of the
# tree stays under 0.25 ns, and 0.44 ns at typical against sign-off's 150 ps).
# Those sinks get a buffer of their own at their mean place, one for each
# group of them. A sink more than 40 um from a group's centre starts a new
# group: one buffer between two groups 130 um apart drove 0.3 pF of wire
# with a 0.40 ns edge at typical.
set clock_slew_limit 0.25
set slow_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set group_reach 40.0
set k 0
dict for {net pins} $slow_sinks {
  set groups {}
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst_name pin_name
    set box [[$block findInst $inst_name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set joined 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] group_x group_y members
      if {hypot($x - $group_x, $y - $group_y) <= $group_reach} {
        set count [llength $members]
        lset groups $i [list [expr {($group_x * $count + $x) / ($count + 1)}] \
          [expr {($group_y * $count + $y) / ($count + 1)}] [concat $members [list $pin]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y [list $pin]]
    }
  }
  foreach group $groups {
    lassign $group x y members
    incr k
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $members -location [list $x $y] \
      -buffer_name eco_clock_$k -net_name eco_clock_net_$k
    puts [format "eco: %d sinks of %s on a buffer at %.1f %.1f" [llength $members] $net $x $y]
  }
}

# Repair margins
#
# The timer reads both corners as sign-off extracts them. Endpoint by
# endpoint on the routed layout of signoff-2 and on its ECO, where hold at
# fast was under 0.15 ns it read at most 0.017 ns better here than at
# sign-off, and where setup at slow was under 0.3 ns it read 0.012 ns worse
# here at least. Our extraction gives most nets a few per cent more
# capacitance than sign-off's, and 12% more on the clock trunk. Once routed,
# the changes of the first round below cost up to 0.031 ns of setup where it
# was under 0.2 ns, and those of the second round up to 0.004 ns of hold.
# Each margin is the sum of these and 0.02 ns for the next layout.
#
# Loads are read within 3.3% of sign-off's on nets over 0.1 pF.
set slew_margin 5
set cap_margin 5
set setup_margin 0.05
set hold_margin 0.04
repair_design_free -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering
keep_hold_free 1
repair_timing -hold -hold_margin $hold_margin
keep_hold_free 0
detailed_placement
check_placement
global_connect

route_changed_nets

# Second round on the new wires
#
# The incremental route can detour nets that no repair touched (one grew
# from 0.50 to 0.63 pF, over its driver's limit). The repair also prices its
# new nets at nominal RC at both corners, and a chain of 22 hold buffers
# from a scan input lost 0.09 ns of hold at fast once routed. So limits and
# hold are repaired once more on the extracted routes.
extract_corners
note_nets
repair_design_free -slew_margin $slew_margin -cap_margin $cap_margin
keep_hold_free 1
repair_timing -hold -hold_margin $hold_margin
keep_hold_free 0
detailed_placement
check_placement
global_connect
route_changed_nets

extract_corners
puts "eco: after"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

set violations [route_violations]
set antennas [check_antennas]
set opens [wiring_faults]
puts "eco: $violations router violations, $antennas antenna violations, $opens wiring faults"

write_db $::env(OUT_DB)
