# Release 1.1: scan_en qualified with test_mode beside its pad
#
# The ECO starts from the filled database of release 1.0 (12_fill), the one
# that was signed off, so that every cell, wire and filler of 1.0 is its
# start. The new gate takes the place of one filler, and the gap that is left
# is filled again at the end.
source flow/setup.tcl
source flow/modes.tcl
source flow/route_layers.tcl
source flow/extract.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# timing of the start
# Reach of the scan enable: the latest arrival at any of its loads from the
# pin, at the slow corner with the test inputs free
proc scan_enable_reach {label} {
  set_mode func
  unset_case_analysis [get_ports $::test_inputs]
  set path [lindex [find_timing_paths -unconstrained -from [get_ports scan_en] -path_delay max] 0]
  puts [format "eco1: %s scan_en reaches %s at %.3f ns" $label \
    [get_full_name [get_property $path endpoint]] [get_property $path arrival]]
  foreach port $::test_inputs {
    set_case_analysis 0 [get_ports $port]
  }
}

extract_corners
puts "eco1: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
scan_enable_reach before

# nets on both sides of the two pads
set scan_pad [$block findInst u_pad_scan_en]
set mode_pad [$block findInst u_pad_test_mode]
set pin_net [[$scan_pad findITerm p2c] getNet]
set mode_net [[$mode_pad findITerm p2c] getNet]
set loads {}
foreach iterm [$pin_net getITerms] {
  if {[$iterm getInst] ne $scan_pad} {
    lappend loads $iterm
  }
}
puts "eco1: scan_en pad drives [llength $loads] loads on [$pin_net getName], test_mode pad drives [$mode_net getName]"

# Site of the new gate: the filler in the top core row nearest to the scan_en
# pad's core pin, to the right of the cells already under it
set gate_master [$db findMaster sg13g2_and2_2]
set pin_box [[$scan_pad findITerm p2c] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set top_row_y [expr {[[$block getCoreArea] yMax] - [$gate_master getHeight]}]
set site ""
set best_distance ""
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y != $top_row_y || [[$inst getMaster] getWidth] < [$gate_master getWidth] || $x < $pin_x} {
    continue
  }
  set distance [expr {$x - $pin_x}]
  if {$best_distance eq "" || $distance < $best_distance} {
    set best_distance $distance
    set site $inst
  }
}
if {$site eq ""} {
  error "eco1: no filler wide enough in the top row right of the scan_en pad"
}
lassign [$site getLocation] site_x site_y
set site_orient [$site getOrient]
puts [format "eco1: gate in place of %s (%s) at %.2f %.2f" [$site getName] \
  [[$site getMaster] getName] [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}]]

# Pins and places of every net, to find the nets that the change touches
proc net_shape {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]"
  }
  return [lsort $pins]
}
array set before {}
foreach net [$block getNets] {
  set before([$net getName]) [net_shape $net]
}
global_route -start_incremental

# the qualifying gate, and the loads moved onto its output
odb::dbInst_destroy $site
set gate [odb::dbInst_create $block $gate_master eco1_scan_en_qual]
$gate setOrient $site_orient
$gate setLocation $site_x $site_y
$gate setPlacementStatus PLACED
set gated_net [odb::dbNet_create $block eco1_scan_en]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $gated_net
}
[$gate findITerm A] connect $pin_net
[$gate findITerm B] connect $mode_net
[$gate findITerm X] connect $gated_net
global_connect
check_placement

# Nets whose pins changed lose their wires and are routed again. The router
# keeps every other wire, and moves one only to make way.
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists before($name)] || $before($name) ne [net_shape $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
puts "eco1: [llength $rerouted] nets to route again: [join $rerouted {, }]"
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DRC) -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# Antenna diodes only where the new wires need them
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  check_placement
  global_connect
  detailed_route -output_drc $::env(OUT_DRC) -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
}

# the gap beside the gate filled again
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement -prefix ECO1_FILLER_ $filler_masters
global_connect
check_placement

# Timing after the change. In every mode test_mode and scan_en are held by
# case analysis, so no timed path runs through the gate and slack must not
# move. The timer gives held nets no slew, so the two test inputs are freed
# in func to print the edges on the new gate's nets, which sign-off judges
# against the limits.
extract_corners
puts "eco1: after"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
scan_enable_reach after
unset_case_analysis [get_ports $test_inputs]
foreach name [list [$pin_net getName] [$mode_net getName] [$gated_net getName]] {
  foreach pin [get_pins -of_objects [get_nets $name]] {
    puts [format "eco1: %-28s on %-14s worst slew %.3f ns" \
      [get_full_name $pin] $name [get_property $pin slew_max]]
  }
  report_net -digits 3 $name
}
foreach port $test_inputs {
  set_case_analysis 0 [get_ports $port]
}

set violations [route_violations]
set antennas [check_antennas]
set opens [wiring_faults]
puts "eco1: $violations router violations, $antennas antenna violations, $opens wiring faults"
if {$violations > 0 || $antennas > 0 || $opens > 0} {
  error "eco1: the routed change is not clean"
}
report_design_area

write_db $::env(OUT_DB)
