# Sign-off ECO on the routed layout
source flow/setup.tcl
source flow/modes.tcl
source flow/route_layers.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

extract_for_timing $platform/rcx_patterns.rules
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
foreach net [$block getNets] {
  set before([$net getName]) [net_shape $net]
}

global_route -start_incremental

# Clock sinks behind a detour
#
# A leaf net whose route detours round a macro corner reaches some of its
# sinks with a slow edge (0.31 ns at the slow corner where the rest of the
# tree stays under 0.25 ns, and 0.44 ns at typical against sign-off's 150 ps).
# Those sinks get a buffer of their own at their mean place.
set clock_slew_limit 0.25
set slow_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set k 0
dict for {net pins} $slow_sinks {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst_name pin_name
    set box [[$block findInst $inst_name] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  incr k
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
    -buffer_name eco_clock_$k -net_name eco_clock_net_$k
  puts [format "eco: %d sinks of %s on a buffer at %.1f %.1f" [llength $pins] $net $x $y]
}

# Sign-off extracts the slow corner at maximum RC and the fast one at
# minimum RC, against the nominal rules here. On the routed layout it read
# setup 0.37 ns below this extraction, hold 0.13 ns below, and loads up to
# 9% over, so the limits and slacks are repaired with those margins.
set slew_margin 15
set cap_margin 15
set setup_margin 0.45
set hold_margin 0.2
repair_design_free -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# Nets whose pins changed or moved lose their wires, and are routed again.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![info exists before($name)] || $before($name) ne [net_shape $net]} {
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

extract_for_timing $platform/rcx_patterns.rules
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
